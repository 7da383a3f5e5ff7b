# ============================================================================
# config.mk : ORFS synthesis settings for the cache slice
# ============================================================================

ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = rfa_slice

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(ROOT)/rtl/rfa_pkg.sv \
                            $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                            $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
export SDC_FILE           = $(ROOT)/flow/constraints/rfa_slice.func.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The first threshold voltage named gives the flops and clock buffers. SLVT
# is kept for timing repair, because ABC gave it 40% of the cells, against
# the specification's 25%.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT

# The stock adder map and the generic ABC pass give slower logic at this clock
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
