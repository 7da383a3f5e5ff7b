# ============================================================================
# config.mk : ORFS synthesis settings of the top level
# ============================================================================

TOP_PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = uyuni_rfa
export DESIGN_NICKNAME = uyuni_rfa
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The slice is a hardened block, so its RTL is left out and its abstract
# views stand for it.
TOP_RTL        ?= $(TOP_PROJECT_ROOT)/rtl/rfa_pkg.sv \
                  $(sort $(wildcard $(TOP_PROJECT_ROOT)/rtl/common/*.sv $(TOP_PROJECT_ROOT)/rtl/top/*.sv))
SLICE_LEF      ?= $(TOP_PROJECT_ROOT)/build/rfa_slice/abstract/rfa_slice.lef
SLICE_SLOW_LIB ?= $(TOP_PROJECT_ROOT)/build/rfa_slice/abstract/rfa_slice_slow.lib

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(TOP_PROJECT_ROOT)/flow/constraints/uyuni_rfa.func.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_SLOW_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SKIP_REPORT_METRICS     = 1
