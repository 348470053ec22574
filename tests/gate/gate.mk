# ----------------------------------------------------------------------------
# gate.mk
# Gate-level scan shift and reset simulations
# ----------------------------------------------------------------------------

GATE_ODB   ?= $(TSO_ROOT)/build/tso/place.odb
GATE_BUILD ?= $(TSO_ROOT)/build/gate/$(basename $(notdir $(GATE_ODB)))
GATE_DIR    = $(TSO_ROOT)/tests/gate
GATE_CHECK  = gate
GATE_JOBS  ?= 4

.PHONY: gate-netlist scan-shift four-state gate-selftest

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The database is not a make prerequisite, so that a check never starts the
# placement flow. The netlist is written again on every run, in a few seconds.
gate-netlist:
	@test -f $(GATE_ODB) || { echo "$(GATE_CHECK): FAIL no database $(GATE_ODB)"; exit 1; }
	@mkdir -p $(GATE_BUILD)
	@GATE_ODB=$(GATE_ODB) GATE_NETLIST=$(GATE_BUILD)/tso.v \
	  openroad -exit -no_init -threads 4 -log $(GATE_BUILD)/write_netlist.log \
	  $(GATE_DIR)/write_netlist.tcl > /dev/null 2>&1 \
	  || { echo "$(GATE_CHECK): FAIL netlist not written, see $(GATE_BUILD)/write_netlist.log"; exit 1; }
	@sed -E -f $(GATE_DIR)/sim_names.sed $(GATE_BUILD)/tso.v > $(GATE_BUILD)/tso_sim.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

scan-shift: GATE_CHECK = scan-shift
scan-shift: gate-netlist
	@python3 $(GATE_DIR)/scan_chains.py $(GATE_BUILD)/tso.v --table $(GATE_BUILD)/chains.txt \
	  --report $(GATE_BUILD)/scan_chains.rpt > $(GATE_BUILD)/scan_chains.log 2>&1 \
	  || { grep "^scan-shift: FAIL" $(GATE_BUILD)/scan_chains.log \
	       || echo "scan-shift: FAIL structure check stopped, see $(GATE_BUILD)/scan_chains.log"; exit 1; }
	@GATE_JOBS=$(GATE_JOBS) $(GATE_DIR)/scan_shift.sh $(GATE_BUILD)/tso_sim.v \
	  $(GATE_BUILD)/chains.txt $(GATE_BUILD)/scan_shift

four-state: GATE_CHECK = four-state
four-state: gate-netlist
	@$(GATE_DIR)/simulate.sh four-state four_state_tb $(GATE_BUILD)/tso_sim.v $(GATE_BUILD)/four_state

gate-selftest: GATE_CHECK = gate-selftest
gate-selftest: gate-netlist
	@GATE_JOBS=$(GATE_JOBS) $(GATE_DIR)/selftest.sh $(GATE_BUILD)
