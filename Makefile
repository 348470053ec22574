# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of sublette-tso
# ----------------------------------------------------------------------------

TSO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF  ?= signoff
CONFIG   := signoff/tso.toml

include flow/flow.mk
include flow/views.mk
include flow/checks/checks.mk
include tests/gate/gate.mk
include eco/b0.mk

# Stage results whose inputs kept their contents count as up to date, even
# in a new checkout (flow/stamp.sh)
A0_STAGES = $(addprefix $(TSO_BUILD)/,synth.v floorplan.odb scan.odb pdn.odb place.odb cts_tree.odb \
  cts.odb grt.odb route.odb eco_before.spef route_swap.odb eco_placed.odb eco.odb eco_swap.odb \
  hold/eco_placed.odb hold/eco.odb hold/eco_swap.odb \
  hold2/eco_placed.odb hold2/eco.odb hold2/eco_swap.odb final.odb klayout.lyt final.gds)
B0_STAGES = $(addprefix $(B0_BUILD)/,a0_swap.odb placed.odb routed.odb routed.spef swap.odb final.odb klayout.lyt final.gds)
$(shell $(TSO_ROOT)/flow/stamp.sh refresh $(TSO_ROOT) $(A0_STAGES) >&2)
$(shell $(TSO_ROOT)/flow/stamp.sh refresh $(TSO_ROOT) $(B0_STAGES) >&2)
# CI's placement stops after global placement. Without its own stamp, every
# make that CI's checks start found it older than the refreshed grid and
# placed the block again on one thread (run ci-4).
$(shell $(TSO_ROOT)/flow/stamp.sh refresh $(TSO_ROOT) $(TSO_BUILD)/global.odb >&2)

.PHONY: all cases check-cases bench function early ci signoff signoff-record model

all: place

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

# The committed cases must be what the model makes now.
check-cases:
	rm -rf build/cases
	python3 model/make_cases.py --out build/cases
	diff -r tests/cases build/cases

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB) --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	tests/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole block from its sources to GDS, then the command and the
# project's own checks on the final database, and the same for B0, which
# is built from A0's final database. A failing step is reported and the
# rest still run, so that one pass shows every class of miss.
FINAL_CHECKS = check-utilisation check-slvt check-clocks check-slew check-hold-area check-port-gates
SIGNOFF_LOGS = build/signoff.log build/checks.log build/gate.log \
  build/b0.log build/signoff_b0.log build/checks_b0.log build/gate_b0.log build/views.log

signoff: layout
	-$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log
	-$(MAKE) -k $(FINAL_CHECKS) CHECK_DB=$(TSO_BUILD)/final.odb CHECK_PLACE_DB=$(TSO_BUILD)/final.odb 2>&1 | tee build/checks.log
	-$(MAKE) -k scan-shift four-state GATE_ODB=$(TSO_BUILD)/final.odb 2>&1 | tee build/gate.log
	-{ $(MAKE) b0 || echo "b0: FAIL the ECO stopped, see build/b0.log"; } 2>&1 | tee build/b0.log
	-$(SIGNOFF) run $(B0_CONFIG) --out $(B0_SIGNOFF) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff_b0.log
	-$(MAKE) -k b0-checks 2>&1 | tee build/checks_b0.log
	-$(MAKE) -k b0-gate 2>&1 | tee build/gate_b0.log
	-$(MAKE) -k views check-views views-selftest 2>&1 | tee build/views.log
	@grep -h -E "^SIGNOFF |^[a-z0-9_-]+: (PASS|FAIL)" $(SIGNOFF_LOGS)
	@! grep -q -h -E "^SIGNOFF (FAIL|ERROR)|^[a-z0-9_-]+: FAIL" $(SIGNOFF_LOGS)

# Renews runs/signoff.csv from a whole run
signoff-record:
	$(MAKE) signoff SIGNOFF_ARGS=--record
