# ----------------------------------------------------------------------------
# flow.mk
# Synthesis, floorplan and placement targets of the tso block
# ----------------------------------------------------------------------------

TSO_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TSO_BUILD    ?= $(TSO_ROOT)/build/tso
FLOW_THREADS ?= 8

ORFS_WORK    = $(TSO_BUILD)/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/asap7/tso/base/1_2_yosys.v
OPENROAD     = cd $(TSO_ROOT) && TSO_BUILD=$(TSO_BUILD) TSO_THREADS=$(FLOW_THREADS) openroad -exit -no_init

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin
# (DFFHQx4) can only be barred from make's command line.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TSO_ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(FLOW_THREADS) \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'

FLOW_COMMON = $(TSO_ROOT)/flow/setup.tcl

# Each stage records its inputs' checksums beside its result (flow/stamp.sh)
record_stamp = $(TSO_ROOT)/flow/stamp.sh record $(TSO_ROOT) $@ $^

.PHONY: synth floorplan place place-global place-faults cts route eco layout check-floorplan congestion picture clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(TSO_BUILD)/synth.v

$(TSO_BUILD)/synth.v: $(wildcard $(TSO_ROOT)/rtl/*.sv) $(TSO_ROOT)/flow/config.mk $(TSO_ROOT)/constraints/tso_func.sdc
	mkdir -p $(TSO_BUILD)/logs
	TMPDIR=/tmp $(ORFS) synth
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/asap7/tso/base/synth_stat.txt $(TSO_BUILD)/logs/synth_stat.txt
	$(record_stamp)

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

floorplan: $(TSO_BUILD)/pdn.odb

$(TSO_BUILD)/floorplan.odb: $(TSO_BUILD)/synth.v $(TSO_ROOT)/flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(TSO_BUILD)/logs
	$(OPENROAD) -log $(TSO_BUILD)/logs/floorplan.log flow/floorplan.tcl
	$(record_stamp)

$(TSO_BUILD)/scan.odb: $(TSO_BUILD)/floorplan.odb $(TSO_ROOT)/flow/scan_swap.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/scan_swap.log flow/scan_swap.tcl
	$(record_stamp)

$(TSO_BUILD)/pdn.odb: $(TSO_BUILD)/scan.odb $(TSO_ROOT)/flow/pdn.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/pdn.log flow/pdn.tcl
	$(record_stamp)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_SCRIPTS = $(TSO_ROOT)/flow/place.tcl $(TSO_ROOT)/flow/place_faults.tcl $(TSO_ROOT)/constraints/tso_func.sdc

# The placed database that check-floorplan, place-faults and early judge
PLACED_DB ?= $(TSO_BUILD)/place.odb

place: $(TSO_BUILD)/place.odb
place-global: $(TSO_BUILD)/global.odb

$(TSO_BUILD)/place.odb: $(TSO_BUILD)/pdn.odb $(PLACE_SCRIPTS)
	$(OPENROAD) -log $(TSO_BUILD)/logs/place.log flow/place.tcl
	$(record_stamp)

# CI's placement, the same stage stopped after the global placement is
# stitched and legalised. Its faults are judged by place-faults.
$(TSO_BUILD)/global.odb: export TSO_PLACE_STOP = global
$(TSO_BUILD)/global.odb: $(TSO_BUILD)/pdn.odb $(PLACE_SCRIPTS)
	$(OPENROAD) -log $(TSO_BUILD)/logs/place_global.log flow/place.tcl
	$(record_stamp)

# An unconstrained endpoint, an SDC name that matches nothing, an illegal
# placement or an unconnected supply stops place.tcl, and fails place-faults.
place-faults: export TSO_FAULTS_DB = $(PLACED_DB)
place-faults: $(PLACED_DB)
	$(OPENROAD) -log $(TSO_BUILD)/logs/place_faults.log flow/place_faults.tcl

# ----------------------------------------------------------------------------
# Clock trees, routing and finishing
# ----------------------------------------------------------------------------

$(TSO_BUILD)/cts_tree.odb: $(TSO_BUILD)/place.odb $(TSO_ROOT)/flow/cts.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/cts.log flow/cts.tcl
	$(record_stamp)

$(TSO_BUILD)/cts.odb: $(TSO_BUILD)/cts_tree.odb $(TSO_ROOT)/flow/clock_fix.tcl $(TSO_ROOT)/flow/clock_utils.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/clock_fix.log flow/clock_fix.tcl
	$(record_stamp)

$(TSO_BUILD)/grt.odb: $(TSO_BUILD)/cts.odb $(TSO_ROOT)/flow/grt.tcl $(TSO_ROOT)/flow/clock_utils.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/grt.log flow/grt.tcl
	$(record_stamp)

$(TSO_BUILD)/route.odb: $(TSO_BUILD)/grt.odb $(TSO_ROOT)/flow/drt.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/drt.log flow/drt.tcl
	$(record_stamp)

# Timing ECO with the extracted wires of the routed database: extraction,
# repair, routing and a timing report, each in a session of its own (the
# extraction reorders the database's wires). The router needs about 40 GB
# on 12 threads (flow/eco_route.tcl waits for it).
ECO_ROUTE_THREADS ?= $(FLOW_THREADS)

$(TSO_BUILD)/eco_before.spef: $(TSO_BUILD)/route.odb $(TSO_ROOT)/flow/eco_extract.tcl $(TSO_ROOT)/flow/eco_utils.tcl
	export ECO_INPUT=route.odb ECO_SPEF=eco_before.spef; $(OPENROAD) -log $(TSO_BUILD)/logs/eco_extract.log flow/eco_extract.tcl
	$(record_stamp)

# Threshold-voltage swaps on the routed database first: they keep every wire
# (flow/eco_swap.tcl), so the extraction stands for the next stage too.
$(TSO_BUILD)/route_swap.odb: $(TSO_BUILD)/route.odb $(TSO_BUILD)/eco_before.spef $(TSO_ROOT)/flow/eco_swap.tcl $(TSO_ROOT)/flow/eco_utils.tcl
	export ECO_SWAP_INPUT=route.odb ECO_SWAP_SPEF=eco_before.spef ECO_SWAP_OUTPUT=route_swap.odb; \
	  $(OPENROAD) -log $(TSO_BUILD)/logs/route_swap.log flow/eco_swap.tcl
	$(record_stamp)

# Then the few cells that swaps cannot mend, with only their nets routed
# again (flow/eco.tcl, flow/eco_route.tcl)
$(TSO_BUILD)/eco_placed.odb: $(TSO_BUILD)/route_swap.odb $(TSO_BUILD)/eco_before.spef $(TSO_ROOT)/flow/eco.tcl $(TSO_ROOT)/flow/eco_utils.tcl $(TSO_ROOT)/flow/clock_utils.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/eco.log flow/eco.tcl
	$(record_stamp)

$(TSO_BUILD)/eco.odb: $(TSO_BUILD)/eco_placed.odb $(TSO_ROOT)/flow/eco_route.tcl $(TSO_ROOT)/flow/eco_wires.tcl $(TSO_ROOT)/flow/eco_report.tcl $(TSO_ROOT)/flow/eco_utils.tcl
	cd $(TSO_ROOT) && TSO_BUILD=$(TSO_BUILD) TSO_THREADS=$(ECO_ROUTE_THREADS) openroad -exit -no_init \
	  -log $(TSO_BUILD)/logs/eco_route.log flow/eco_route.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/eco_report.log flow/eco_report.tcl
	$(record_stamp)

# Threshold-voltage swaps once more on the routed ECO database, with its
# own extraction, for what the ECO's new nets changed
$(TSO_BUILD)/eco_swap.odb: $(TSO_BUILD)/eco.odb $(TSO_ROOT)/flow/eco_swap.tcl $(TSO_ROOT)/flow/eco_utils.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/eco_swap.log flow/eco_swap.tcl
	$(record_stamp)

# Delay cells for the hold misses that the swaps leave, routed, extracted
# and swapped by the ECO's own scripts in a folder of their own. A round
# (hold_round FOLDER, INPUT) reads INPUT's swapped database and extraction.
define hold_round
$(1)/eco_placed.odb: $(2)/eco_swap.odb $$(TSO_ROOT)/flow/eco_hold.tcl $$(TSO_ROOT)/flow/eco_utils.tcl $$(TSO_ROOT)/flow/clock_utils.tcl
	mkdir -p $(1)/logs
	export ECO_HOLD_INPUT=$(2)/eco_swap.odb ECO_HOLD_SPEF=$(2)/eco_after.spef; \
	  cd $$(TSO_ROOT) && TSO_BUILD=$(1) TSO_THREADS=$$(FLOW_THREADS) openroad -exit -no_init -log $(1)/logs/eco_hold.log flow/eco_hold.tcl
	$$(record_stamp)

$(1)/eco.odb: $(1)/eco_placed.odb $$(TSO_ROOT)/flow/eco_route.tcl $$(TSO_ROOT)/flow/eco_wires.tcl $$(TSO_ROOT)/flow/eco_report.tcl $$(TSO_ROOT)/flow/eco_utils.tcl
	cd $$(TSO_ROOT) && TSO_BUILD=$(1) TSO_THREADS=$$(ECO_ROUTE_THREADS) openroad -exit -no_init \
	  -log $(1)/logs/eco_route.log flow/eco_route.tcl
	cd $$(TSO_ROOT) && TSO_BUILD=$(1) TSO_THREADS=$$(FLOW_THREADS) openroad -exit -no_init -log $(1)/logs/eco_report.log flow/eco_report.tcl
	$$(record_stamp)

$(1)/eco_swap.odb: $(1)/eco.odb $$(TSO_ROOT)/flow/eco_swap.tcl $$(TSO_ROOT)/flow/eco_utils.tcl
	cd $$(TSO_ROOT) && TSO_BUILD=$(1) TSO_THREADS=$$(FLOW_THREADS) openroad -exit -no_init -log $(1)/logs/eco_swap.log flow/eco_swap.tcl
	$$(record_stamp)
endef

# The second round works on the first round's swapped result. The router
# moves wires of nets that it was not given: routing the first round's 12
# nets took about 11 ps of hold from the input host_tuser_payload_len[10],
# whose register that round had not touched, and left it at -2.32 ps after
# the swaps (run signoff-11). With no endpoint under the margin the second
# round places nothing and routes nothing, and costs its extraction and its
# swap stage's reading.
HOLD_BUILD  = $(TSO_BUILD)/hold
HOLD2_BUILD = $(TSO_BUILD)/hold2
$(eval $(call hold_round,$(HOLD_BUILD),$(TSO_BUILD)))
$(eval $(call hold_round,$(HOLD2_BUILD),$(HOLD_BUILD)))

$(TSO_BUILD)/final.odb: $(HOLD2_BUILD)/eco_swap.odb $(TSO_ROOT)/flow/finish.tcl
	export FINISH_INPUT=hold2/eco_swap.odb; $(OPENROAD) -log $(TSO_BUILD)/logs/finish.log flow/finish.tcl
	$(record_stamp)

# The fakerams have no layout, so their cells stay empty in the GDS. The
# technology file's LEF paths count from the DEF's folder.
PYTHON_EXE   ?= /opt/eda/bin/python
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS   = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TSO_BUILD)/klayout.lyt: $(TSO_BUILD)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(TSO_BUILD)
	$(record_stamp)

$(TSO_BUILD)/final.gds: $(TSO_BUILD)/final.odb $(TSO_BUILD)/klayout.lyt
	cd $(TSO_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tso \
	  -rd in_def=$(TSO_BUILD)/final.def -rd in_files="$(LAYOUT_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TSO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TSO_BUILD)/logs/gds.log
	grep -q "No orphan cells" $(TSO_BUILD)/logs/gds.log
	$(record_stamp)

cts: $(TSO_BUILD)/cts.odb
route: $(TSO_BUILD)/route.odb
eco: $(TSO_BUILD)/eco.odb
layout: $(TSO_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: export TSO_CHECK_DESIGN = $(PLACED_DB)
check-floorplan: $(PLACED_DB)
	$(OPENROAD) -log $(TSO_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

congestion: $(TSO_BUILD)/place.odb
	cd $(TSO_ROOT) && openroad -python -exit -log $(TSO_BUILD)/logs/congestion.log \
	  flow/congestion.py $< --png $(TSO_BUILD)/congestion.png

clean-flow:
	rm -rf $(TSO_BUILD)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_DB ?= $(TSO_BUILD)/place.odb

picture:
	cd $(TSO_ROOT) && openroad -python -exit flow/picture.py $(PICTURE_DB) $(PICTURE_DB:.odb=.png)
