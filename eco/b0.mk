# ----------------------------------------------------------------------------
# b0.mk
# Revision B0 from A0's routed database
# ----------------------------------------------------------------------------

B0_BUILD    ?= $(TSO_ROOT)/build/tso_b0
B0_CONFIG   := signoff/tso_b0.toml
B0_SIGNOFF  ?= $(TSO_ROOT)/build/signoff/tso_b0
B0_THREADS  ?= $(FLOW_THREADS)
A0_SPEF_DIR ?= $(TSO_ROOT)/build/signoff/tso/parasitics

.PHONY: b0 b0-checks b0-gate

b0: $(B0_BUILD)/final.gds

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A0's database is not a prerequisite, so that B0 never starts A0's flow.
# The SPEF stands in for it: A0's own sign-off run extracts it from the
# final database, and the repair times with it.
B0_OPENROAD = cd $(TSO_ROOT) && TSO_BUILD=$(TSO_BUILD) TSO_B0_BUILD=$(B0_BUILD) TSO_A0_SPEF=$(A0_SPEF_DIR) \
  TSO_THREADS=$(B0_THREADS) openroad -exit -no_init -threads $(B0_THREADS)

B0_STAGE = cd $(TSO_ROOT) && TSO_BUILD=$(B0_BUILD) TSO_THREADS=$(B0_THREADS) openroad -exit -no_init -threads $(B0_THREADS)

# Threshold-voltage swaps first, on A0's final database with A0's sign-off
# parasitics, B0's constraints and limit, and A0's registers, clock gates
# and clock drivers frozen (flow/eco_swap.tcl): they keep every wire, and
# leave the repair fewer cells to add or resize.
$(B0_BUILD)/a0_swap.odb: $(A0_SPEF_DIR)/SS.spef $(A0_SPEF_DIR)/TT.spef $(A0_SPEF_DIR)/FF.spef \
    $(TSO_ROOT)/flow/eco_swap.tcl $(TSO_ROOT)/flow/eco_utils.tcl \
    $(TSO_ROOT)/constraints/tso_b0_func.sdc $(TSO_ROOT)/constraints/tso_b0_shift.sdc
	@test -f $(TSO_BUILD)/final.odb || { echo "b0: no A0 database at $(TSO_BUILD)/final.odb"; exit 1; }
	mkdir -p $(B0_BUILD)/logs
	export ECO_SWAP_INPUT=$(TSO_BUILD)/final.odb ECO_SWAP_SPEF=$(A0_SPEF_DIR) ECO_SWAP_OUTPUT=a0_swap.odb \
	  ECO_SWAP_FUNC_SDC=constraints/tso_b0_func.sdc ECO_SWAP_SHIFT_SDC=constraints/tso_b0_shift.sdc \
	  ECO_SWAP_SLEW_LIMIT=110.0 ECO_SWAP_FROZEN=1; $(B0_STAGE) -log $(B0_BUILD)/logs/a0_swap.log flow/eco_swap.tcl
	$(record_stamp)

$(B0_BUILD)/placed.odb: $(B0_BUILD)/a0_swap.odb $(TSO_ROOT)/eco/b0.tcl \
    $(TSO_ROOT)/constraints/tso_b0_func.sdc $(TSO_ROOT)/constraints/tso_func.sdc
	export TSO_A0_DB=$(B0_BUILD)/a0_swap.odb; $(B0_OPENROAD) -log $(B0_BUILD)/logs/eco.log eco/b0.tcl
	$(record_stamp)

$(B0_BUILD)/routed.odb: $(B0_BUILD)/placed.odb $(TSO_ROOT)/eco/b0_wires.tcl $(TSO_ROOT)/flow/eco_wires.tcl
	$(B0_OPENROAD) -log $(B0_BUILD)/logs/wires.log eco/b0_wires.tcl
	$(record_stamp)

# The routed database's extraction, threshold-voltage swaps for transition,
# setup and hold with B0's constraints and limit (registers and clock tree
# stay A0's), and the final views, each in a session of its own with A0's
# scripts (flow/eco_extract.tcl, flow/eco_swap.tcl, flow/finish.tcl).
$(B0_BUILD)/routed.spef: $(B0_BUILD)/routed.odb $(TSO_ROOT)/flow/eco_extract.tcl $(TSO_ROOT)/flow/eco_utils.tcl
	export ECO_INPUT=routed.odb ECO_SPEF=routed.spef; $(B0_STAGE) -log $(B0_BUILD)/logs/extract.log flow/eco_extract.tcl
	$(record_stamp)

$(B0_BUILD)/swap.odb: $(B0_BUILD)/routed.odb $(B0_BUILD)/routed.spef $(TSO_ROOT)/flow/eco_swap.tcl \
    $(TSO_ROOT)/flow/eco_utils.tcl $(TSO_ROOT)/constraints/tso_b0_func.sdc $(TSO_ROOT)/constraints/tso_b0_shift.sdc
	export ECO_SWAP_INPUT=routed.odb ECO_SWAP_SPEF=routed.spef ECO_SWAP_OUTPUT=swap.odb \
	  ECO_SWAP_FUNC_SDC=constraints/tso_b0_func.sdc ECO_SWAP_SHIFT_SDC=constraints/tso_b0_shift.sdc \
	  ECO_SWAP_SLEW_LIMIT=110.0 ECO_SWAP_FROZEN=1; $(B0_STAGE) -log $(B0_BUILD)/logs/swap.log flow/eco_swap.tcl
	$(record_stamp)

$(B0_BUILD)/final.odb: $(B0_BUILD)/swap.odb $(TSO_ROOT)/flow/finish.tcl
	export FINISH_INPUT=swap.odb; $(B0_STAGE) -log $(B0_BUILD)/logs/finish.log flow/finish.tcl
	$(record_stamp)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(B0_BUILD)/klayout.lyt: $(B0_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(B0_BUILD)
	$(record_stamp)

$(B0_BUILD)/final.gds: $(B0_BUILD)/final.odb $(B0_BUILD)/klayout.lyt
	cd $(B0_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tso \
	  -rd in_def=$(B0_BUILD)/final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B0_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(B0_BUILD)/logs/gds.log
	grep -q "No orphan cells" $(B0_BUILD)/logs/gds.log
	$(record_stamp)

# ----------------------------------------------------------------------------
# Own checks on B0
# ----------------------------------------------------------------------------

# The same scripts as A0's, with B0's constraints, limits and parasitics.
# The ECO is measured against A0's final database.
B0_CHECKS = check-slew check-hold-area check-slvt check-eco
B0_CHECK_ARGS = CHECK_DB=$(B0_BUILD)/final.odb CHECK_START_DB=$(TSO_BUILD)/final.odb \
  CHECK_SDC=$(TSO_ROOT)/constraints/tso_b0_func.sdc CHECK_SLEW_LIMIT=110.0 CHECK_SLEW_NEXT_LIMIT=110.0 \
  CHECK_SPEF_SS=$(B0_SIGNOFF)/parasitics/SS.spef CHECK_SPEF_FF=$(B0_SIGNOFF)/parasitics/FF.spef \
  CHECK_OUT=$(TSO_ROOT)/build/checks_b0

b0-checks:
	$(MAKE) -k $(B0_CHECKS) $(B0_CHECK_ARGS)

b0-gate:
	$(MAKE) -k scan-shift four-state GATE_ODB=$(B0_BUILD)/final.odb GATE_BUILD=$(TSO_ROOT)/build/gate/b0
