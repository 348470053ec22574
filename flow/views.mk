# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of revisions A0 and B0
# ----------------------------------------------------------------------------

VIEWS_DIR       ?= $(TSO_ROOT)/build/views
VIEWS_THREADS   ?= 4
VIEWS_REVISIONS ?= a0 b0

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# Netlist and GDS lie beside each database. The SPEF comes from the
# revision's own sign-off run, one file for each corner.
A0_DB        ?= $(TSO_BUILD)/final.odb
A0_FUNC_SDC  ?= $(TSO_ROOT)/constraints/tso_func.sdc
A0_SHIFT_SDC ?= $(TSO_ROOT)/constraints/tso_shift.sdc
A0_SPEF_DIR  ?= $(TSO_ROOT)/build/signoff/tso/parasitics

B0_DB        ?= $(TSO_ROOT)/build/tso_b0/final.odb
B0_FUNC_SDC  ?= $(TSO_ROOT)/constraints/tso_b0_func.sdc
B0_SHIFT_SDC ?= $(TSO_ROOT)/constraints/tso_b0_shift.sdc
B0_SPEF_DIR  ?= $(TSO_ROOT)/build/signoff/tso_b0/parasitics

views-a0: OUT       = $(VIEWS_DIR)/a0
views-a0: DB        = $(A0_DB)
views-a0: FUNC_SDC  = $(A0_FUNC_SDC)
views-a0: SHIFT_SDC = $(A0_SHIFT_SDC)
views-a0: SPEF_DIR  = $(A0_SPEF_DIR)

views-b0: OUT       = $(VIEWS_DIR)/b0
views-b0: DB        = $(B0_DB)
views-b0: FUNC_SDC  = $(B0_FUNC_SDC)
views-b0: SHIFT_SDC = $(B0_SHIFT_SDC)
views-b0: SPEF_DIR  = $(B0_SPEF_DIR)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: views views-a0 views-b0

views: $(foreach revision,$(VIEWS_REVISIONS),views-$(revision))

# views_session LOG SCRIPT [VARIABLE=VALUE ...]
views_session = cd $(TSO_ROOT) && env TSO_THREADS=$(VIEWS_THREADS) VIEWS_DB=$(DB) VIEWS_OUT=$(OUT) $(3) \
  openroad -exit -no_init -threads $(VIEWS_THREADS) -log $(OUT)/work/$(1).log flow/$(2).tcl
views_model = $(call views_session,timing_model_$(1),timing_model,VIEWS_CORNER=$(1) \
  VIEWS_SDC=$(OUT)/tso_func.sdc VIEWS_SPEF=$(OUT)/tso_$(1).spef)

# The inputs are not prerequisites, because A0's have rules in the flow and
# a missing one would start the flow from synthesis. A missing input stops
# its revision at the first copy or read instead.
views-a0 views-b0:
	rm -rf $(OUT)
	test -f $(DB) || { echo "$@: no database at $(DB)"; exit 1; }
	mkdir -p $(OUT)/work

	cp $(dir $(DB))final.gds $(OUT)/tso.gds
	cp $(dir $(DB))final.v $(OUT)/tso.v
	cd $(TSO_ROOT) && tclsh flow/flatten_sdc.tcl $(FUNC_SDC) $(OUT)/tso_func.sdc
	cd $(TSO_ROOT) && tclsh flow/flatten_sdc.tcl $(SHIFT_SDC) $(OUT)/tso_shift.sdc
	cp $(SPEF_DIR)/SS.spef $(OUT)/tso_ss.spef
	cp $(SPEF_DIR)/TT.spef $(OUT)/tso_tt.spef
	cp $(SPEF_DIR)/FF.spef $(OUT)/tso_ff.spef

	$(call views_session,abstract,abstract)
	$(call views_model,ss)
	$(call views_model,tt)
	$(call views_model,ff)
