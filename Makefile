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
# project's own checks on the final database. A failing step is reported
# and the rest still run, so that one pass shows every class of miss.
FINAL_CHECKS = check-utilisation check-slvt check-clocks check-slew check-hold-area check-port-gates
SIGNOFF_LOGS = build/signoff.log build/checks.log build/gate.log build/views.log

signoff: layout
	-$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) 2>&1 | tee build/signoff.log
	-$(MAKE) -k $(FINAL_CHECKS) CHECK_DB=$(TSO_BUILD)/final.odb CHECK_PLACE_DB=$(TSO_BUILD)/final.odb 2>&1 | tee build/checks.log
	-$(MAKE) -k scan-shift four-state GATE_ODB=$(TSO_BUILD)/final.odb 2>&1 | tee build/gate.log
	-$(MAKE) -k views-a0 check-views views-selftest VIEWS_REVISIONS=a0 2>&1 | tee build/views.log
	@grep -h -E "^SIGNOFF |^[a-z_-]+: (PASS|FAIL)" $(SIGNOFF_LOGS)
	@! grep -q -h -E "^SIGNOFF (FAIL|ERROR)|^[a-z_-]+: FAIL" $(SIGNOFF_LOGS)

# Renews runs/signoff.csv from a whole run
signoff-record:
	$(MAKE) signoff SIGNOFF_ARGS=--record
