# ----------------------------------------------------------------------------
# checks.mk
# Project checks of layout and timing targets
# ----------------------------------------------------------------------------

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TSO_ROOT   ?= $(abspath $(CHECKS_DIR)/../..)
TSO_BUILD  ?= $(TSO_ROOT)/build/tso

# ----------------------------------------------------------------------------
# Databases, parasitics and outputs
# ----------------------------------------------------------------------------

CHECK_OUT      ?= $(TSO_ROOT)/build/checks
CHECK_SCAN_DB  ?= $(TSO_BUILD)/scan.odb
CHECK_PLACE_DB ?= $(TSO_BUILD)/place.odb
CHECK_DB       ?= $(TSO_BUILD)/final.odb
CHECK_TREE_DB  ?= $(firstword $(wildcard $(TSO_BUILD)/cts.odb) $(TSO_BUILD)/place.odb)
CHECK_START_DB ?= $(TSO_BUILD)/final.odb
CHECK_THREADS  ?= 4

# Sign-off extracts one SPEF per corner into its own folder. With
# CHECK_PARASITICS=estimate the checks estimate from placement instead.
CHECK_PARASITICS ?= spef
CHECK_SPEF_SS    ?= $(TSO_ROOT)/build/signoff/tso/parasitics/SS.spef
CHECK_SPEF_FF    ?= $(TSO_ROOT)/build/signoff/tso/parasitics/FF.spef

# Constraints and limits of the revision under check
CHECK_SDC             ?= $(TSO_ROOT)/constraints/tso_func.sdc
CHECK_SLEW_LIMIT      ?= 150.0
CHECK_SLEW_NEXT_LIMIT ?= 110.0

# The checks read what is there and never start the flow, so a missing
# database is a failure and not a build.
CHECK_ENV = CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
  CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SPEF_SS=$(CHECK_SPEF_SS) CHECK_SPEF_FF=$(CHECK_SPEF_FF) \
  CHECK_SDC=$(CHECK_SDC) CHECK_SLEW_LIMIT=$(CHECK_SLEW_LIMIT) CHECK_SLEW_NEXT_LIMIT=$(CHECK_SLEW_NEXT_LIMIT) \
  CHECK_START_DB=$(CHECK_START_DB)
check_run = cd $(TSO_ROOT) && $(CHECK_ENV) CHECK_DB=$(2) $(CHECKS_DIR)/run.sh $(1) $(CHECKS_DIR)/$(1).tcl

.PHONY: check-utilisation check-slvt check-clocks check-slew check-hold-area check-port-gates check-eco \
  checks-selftest check-views views-selftest

# ----------------------------------------------------------------------------
# Floorplan and cells
# ----------------------------------------------------------------------------

check-utilisation:
	$(call check_run,utilisation,$(CHECK_SCAN_DB))

check-slvt:
	$(call check_run,slvt,$(CHECK_DB))

check-hold-area:
	$(call check_run,hold_area,$(CHECK_DB))

# Against the database that the ECO started from
check-eco:
	$(call check_run,eco,$(CHECK_DB))

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

check-clocks:
	$(call check_run,clocks,$(CHECK_DB))

check-slew:
	$(call check_run,slew,$(CHECK_DB))

check-port-gates:
	$(call check_run,port_gates,$(CHECK_PLACE_DB))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR       ?= $(TSO_ROOT)/build/views
VIEWS_REVISIONS ?= a0 b0

# Each revision prints its own verdict, and a missing revision fails.
check-views:
	@cd $(TSO_ROOT) && status=0; for revision in $(VIEWS_REVISIONS); do \
	  CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
	    $(CHECKS_DIR)/views.sh $$revision $(VIEWS_DIR)/$$revision || status=1; \
	done; exit $$status

# Faulty copies of A0's views
views-selftest:
	cd $(TSO_ROOT) && CHECK_OUT=$(CHECK_OUT)/selftest $(CHECKS_DIR)/views_selftest.sh $(VIEWS_DIR)/a0

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

checks-selftest:
	cd $(TSO_ROOT) && CHECK_OUT=$(CHECK_OUT)/selftest CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_SCAN_DB=$(CHECK_SCAN_DB) CHECK_PLACE_DB=$(CHECK_PLACE_DB) CHECK_TREE_DB=$(CHECK_TREE_DB) \
	  $(CHECKS_DIR)/selftest.sh
