# ============================================================================
# rules.mk : cache slice flow from synthesis through placement
# ============================================================================

SLICE_BUILD  := $(BUILD)/rfa_slice
SLICE_FLOW   := $(ROOT)/flow/rfa_slice
SLICE_CONFIG := $(SLICE_FLOW)/config.mk
SLICE_SDC    := $(ROOT)/flow/constraints/rfa_slice.func.sdc
SLICE_RTL    := $(ROOT)/rtl/rfa_pkg.sv $(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/slice/*.sv)

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# list is given on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) ROOT=$(abspath $(ROOT)) NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(abspath $(SLICE_BUILD)) \
	RESULTS_DIR=$(abspath $(SLICE_BUILD)) \
	OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects \
	LOG_DIR=$(abspath $(SLICE_BUILD))/logs \
	REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

# $(1) is the script, $(2) the log. A failed stage shows the end of its log.
define slice_stage
	mkdir -p $(SLICE_BUILD)/logs
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) ROOT=$(abspath $(ROOT)) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit $(SLICE_FLOW)/$(1).tcl \
	  > $(SLICE_BUILD)/logs/$(2).log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/$(2).log; exit 1)
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-place

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ORFS does not track its own configuration, so a change here redoes the
# whole synthesis.
$(SLICE_BUILD)/1_synth.v: $(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC)
	mkdir -p $(SLICE_BUILD)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_BUILD)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/load.tcl $(SLICE_SDC)
	$(call slice_stage,floorplan,2_floorplan)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/load.tcl
	$(call slice_stage,pdn,3_pdn)

$(SLICE_BUILD)/4_place.odb: $(SLICE_BUILD)/3_pdn.odb $(SLICE_FLOW)/place.tcl $(SLICE_FLOW)/load.tcl
	$(call slice_stage,place,4_place)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-slice check-floorplan-slice-selftest

check-floorplan-slice: $(SLICE_BUILD)/4_place.odb
	SLICE_DB=$< openroad -no_init -exit $(ROOT)/scripts/check_floorplan_slice.tcl

# A copy of the placed slice with one fault of each kind must fail the check,
# and the check must name every fault.
SLICE_FAULTS := "data SRAM orientations" "signal pins off" "cells inside" "other flops" "signal routing"

check-floorplan-slice-selftest: $(SLICE_BUILD)/4_place.odb
	SLICE_DB=$< BROKEN_DB=$(SLICE_BUILD)/selftest_faults.odb \
	  openroad -no_init -exit $(ROOT)/scripts/check_floorplan_slice_faults.tcl > $(SLICE_BUILD)/logs/selftest_faults.log 2>&1
	! SLICE_DB=$(SLICE_BUILD)/selftest_faults.odb \
	  openroad -no_init -exit $(ROOT)/scripts/check_floorplan_slice.tcl > $(SLICE_BUILD)/logs/selftest_check.log 2>&1
	for fault in $(SLICE_FAULTS); do \
	  grep -q "^FAIL .*$$fault" $(SLICE_BUILD)/logs/selftest_check.log || { echo "missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan_slice found every fault"
