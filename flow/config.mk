# ----------------------------------------------------------------------------
# config.mk
# ORFS synthesis settings of the tso block
# ----------------------------------------------------------------------------

TSO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = tso
export DESIGN_NICKNAME    = tso
export PLATFORM           = asap7
export VERILOG_FILES     ?= $(sort $(wildcard $(TSO_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(TSO_ROOT)/constraints/tso_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Map at the slow corner, because the platform's default is the fast one.
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HIERARCHICAL     = 0

# LVT first gives the flops and clock buffers. The stock adder map (FAx1,
# HAxp5) and Yosys's own ABC pass give slow arithmetic on ASAP7, so both are
# left out. The speed script is kept because the area script's delay mapping
# pushes the SLVT share past 28% of cells.
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every fakeram is a black box: the kit's fakeram7_64x256 model is an empty stub.
TSO_MACROS = fakeram7_64x256 fakeram7_256x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(TSO_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TSO_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = $(TSO_MACROS)
