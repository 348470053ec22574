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

.PHONY: synth floorplan place ci-flow check-floorplan congestion picture clean-flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(TSO_BUILD)/synth.v

$(TSO_BUILD)/synth.v: $(wildcard $(TSO_ROOT)/rtl/*.sv) $(TSO_ROOT)/flow/config.mk $(TSO_ROOT)/constraints/tso_func.sdc
	mkdir -p $(TSO_BUILD)/logs
	TMPDIR=/tmp $(ORFS) synth
	cp $(ORFS_NETLIST) $@
	cp $(ORFS_WORK)/reports/asap7/tso/base/synth_stat.txt $(TSO_BUILD)/logs/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------

floorplan: $(TSO_BUILD)/pdn.odb

$(TSO_BUILD)/floorplan.odb: $(TSO_BUILD)/synth.v $(TSO_ROOT)/flow/floorplan.tcl $(FLOW_COMMON)
	mkdir -p $(TSO_BUILD)/logs
	$(OPENROAD) -log $(TSO_BUILD)/logs/floorplan.log flow/floorplan.tcl

$(TSO_BUILD)/scan.odb: $(TSO_BUILD)/floorplan.odb $(TSO_ROOT)/flow/scan_swap.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/scan_swap.log flow/scan_swap.tcl

$(TSO_BUILD)/pdn.odb: $(TSO_BUILD)/scan.odb $(TSO_ROOT)/flow/pdn.tcl
	$(OPENROAD) -log $(TSO_BUILD)/logs/pdn.log flow/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(TSO_BUILD)/place.odb

$(TSO_BUILD)/place.odb: $(TSO_BUILD)/pdn.odb $(TSO_ROOT)/flow/place.tcl $(TSO_ROOT)/constraints/tso_func.sdc
	$(OPENROAD) -log $(TSO_BUILD)/logs/place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(TSO_BUILD)/place.odb
	$(OPENROAD) -log $(TSO_BUILD)/logs/check_floorplan.log flow/check_floorplan.tcl

congestion: $(TSO_BUILD)/place.odb
	cd $(TSO_ROOT) && openroad -python -exit -log $(TSO_BUILD)/logs/congestion.log \
	  flow/congestion.py $< --png $(TSO_BUILD)/congestion.png

# place.tcl stops on an unconstrained endpoint, an SDC name that matches
# nothing, an illegal placement or an unconnected supply.
ci-flow: check-floorplan

clean-flow:
	rm -rf $(TSO_BUILD)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

picture: $(TSO_BUILD)/place.odb
	cd $(TSO_ROOT) && openroad -python -exit flow/picture.py $< $(TSO_BUILD)/place.png
