# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of sublette-tso
# ----------------------------------------------------------------------------

TSO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF  ?= signoff
CONFIG   := signoff/tso.toml

include flow/flow.mk

.PHONY: all cases check-cases bench function early ci signoff model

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

early: $(TSO_BUILD)/place.odb
	$(SIGNOFF) run $(CONFIG) --early $(TSO_BUILD)/place.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	tests/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: place
	$(SIGNOFF) run $(CONFIG)
