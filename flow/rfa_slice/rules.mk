# ============================================================================
# rules.mk : cache slice flow from synthesis to the final layout
# ============================================================================

SLICE_BUILD     := $(BUILD)/rfa_slice
SLICE_STAMPS    := $(SLICE_BUILD)/stamps
SLICE_FLOW      := $(ROOT)/flow/rfa_slice
SLICE_CONFIG    := $(SLICE_FLOW)/config.mk
SLICE_SDC_FUNC  := $(ROOT)/flow/constraints/rfa_slice.func.sdc
SLICE_SDC_SHIFT := $(ROOT)/flow/constraints/rfa_slice.shift.sdc
SLICE_RTL       := $(ROOT)/rtl/rfa_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                   $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# list is given on the command line.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SLICE_CONFIG) ROOT=$(abspath $(ROOT)) NUM_CORES=$(FLOW_THREADS) \
	WORK_HOME=$(abspath $(SLICE_BUILD)) \
	RESULTS_DIR=$(abspath $(SLICE_BUILD)) \
	OBJECTS_DIR=$(abspath $(SLICE_BUILD))/objects \
	LOG_DIR=$(abspath $(SLICE_BUILD))/logs \
	REPORTS_DIR=$(abspath $(SLICE_BUILD))/reports \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# $(1) is the script, $(2) the log and $(3) the SDC. A failed stage shows
# the end of its log and leaves no output behind.
define slice_stage
	mkdir -p $(SLICE_BUILD)/logs
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_SDC=$(3) ROOT=$(abspath $(ROOT)) NUM_CORES=$(FLOW_THREADS) \
	  openroad -no_init -exit $(SLICE_FLOW)/$(1).tcl \
	  > $(SLICE_BUILD)/logs/$(2).log 2>&1 || (tail -40 $(SLICE_BUILD)/logs/$(2).log; rm -f $@; exit 1)
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-place

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place: $(SLICE_BUILD)/4_place.odb $(SLICE_BUILD)/reports/4_place_shift.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE_STAMPS)/1_synth.sha: $(SLICE_RTL) $(SLICE_CONFIG) $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp,DONT_USE_CELLS=$(SLICE_DONT_USE))

# ORFS does not track its own configuration, so it starts from clean
$(SLICE_BUILD)/1_synth.v: $(SLICE_STAMPS)/1_synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_BUILD)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(SLICE_STAMPS)/2_floorplan.sha: $(SLICE_BUILD)/1_synth.v $(SLICE_FLOW)/floorplan.tcl \
                                 $(SLICE_FLOW)/load.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_STAMPS)/2_floorplan.sha
	$(call slice_stage,floorplan,2_floorplan,$(SLICE_SDC_FUNC))

$(SLICE_STAMPS)/3_pdn.sha: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_FLOW)/pdn.tcl \
                           $(SLICE_FLOW)/load.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_STAMPS)/3_pdn.sha
	$(call slice_stage,pdn,3_pdn,$(SLICE_SDC_FUNC))

$(SLICE_STAMPS)/4_place.sha: $(SLICE_BUILD)/3_pdn.odb $(SLICE_FLOW)/place.tcl \
                             $(SLICE_FLOW)/load.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/4_place.odb: $(SLICE_STAMPS)/4_place.sha
	$(call slice_stage,place,4_place,$(SLICE_SDC_FUNC))

# The shift constraints are read once, on the placed slice, to check them
$(SLICE_STAMPS)/4_place_shift.sha: $(SLICE_BUILD)/4_place.odb $(SLICE_FLOW)/shift.tcl \
                                   $(SLICE_FLOW)/load.tcl $(SLICE_SDC_SHIFT) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/reports/4_place_shift.txt: $(SLICE_STAMPS)/4_place_shift.sha
	$(call slice_stage,shift,4_place_shift,$(SLICE_SDC_SHIFT))

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and ECO
# ----------------------------------------------------------------------------

# These stages stay out of slice-place, where CI stops
.PHONY: slice-scan slice-cts slice-route slice-eco

slice-scan: $(SLICE_BUILD)/5_scan.odb
slice-cts: $(SLICE_BUILD)/6_cts.odb
slice-route: $(SLICE_BUILD)/7_route.odb
slice-eco: $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/reports/8_final_func.txt \
           $(SLICE_BUILD)/reports/8_final_shift.txt

$(SLICE_STAMPS)/5_scan.sha: $(SLICE_BUILD)/4_place.odb $(SLICE_FLOW)/scan.tcl $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/spare_cells.tcl \
                            $(SLICE_FLOW)/load.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/5_scan.odb: $(SLICE_STAMPS)/5_scan.sha
	$(call slice_stage,scan,5_scan,$(SLICE_SDC_FUNC))

$(SLICE_STAMPS)/6_cts.sha: $(SLICE_BUILD)/5_scan.odb $(SLICE_FLOW)/cts.tcl $(ROOT)/flow/common/memory_gates.tcl $(ROOT)/flow/common/leaf_nets.tcl \
                           $(SLICE_FLOW)/corners.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/6_cts.odb: $(SLICE_STAMPS)/6_cts.sha
	$(call slice_stage,cts,6_cts,$(SLICE_SDC_FUNC))

$(SLICE_STAMPS)/7_route.sha: $(SLICE_BUILD)/6_cts.odb $(SLICE_FLOW)/route.tcl \
                             $(SLICE_FLOW)/corners.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/7_route.odb: $(SLICE_STAMPS)/7_route.sha
	$(call slice_stage,route,7_route,$(SLICE_SDC_FUNC))

# The ECO stage repairs what the routed slice misses and writes the final
# database, netlist and parasitics
$(SLICE_STAMPS)/8_eco.sha: $(SLICE_BUILD)/7_route.odb $(SLICE_FLOW)/eco.tcl \
                           $(SLICE_FLOW)/corners.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/6_final.odb: $(SLICE_STAMPS)/8_eco.sha
	$(call slice_stage,eco,8_eco,$(SLICE_SDC_FUNC))

# Final timing is reported in both modes from the extracted parasitics
$(SLICE_STAMPS)/8_final_func.sha: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/timing.tcl \
                                  $(SLICE_FLOW)/corners.tcl $(SLICE_SDC_FUNC) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/reports/8_final_func.txt: $(SLICE_STAMPS)/8_final_func.sha
	$(call slice_stage,timing,8_final_func,$(SLICE_SDC_FUNC))

$(SLICE_STAMPS)/8_final_shift.sha: $(SLICE_BUILD)/6_final.odb $(SLICE_FLOW)/timing.tcl \
                                   $(SLICE_FLOW)/corners.tcl $(SLICE_SDC_SHIFT) stamp-inputs
	$(call content_stamp)

$(SLICE_BUILD)/reports/8_final_shift.txt: $(SLICE_STAMPS)/8_final_shift.sha
	$(call slice_stage,timing,8_final_shift,$(SLICE_SDC_SHIFT))

# The GDS is streamed by ORFS from the final DEF. Its LEF and GDS lists
# name every threshold voltage, because repair and fill use all three.
SLICE_VT       := LVT RVT SLVT
SLICE_GDS_ORFS  = $(SLICE_ORFS) ASAP7_USE_VT="$(SLICE_VT)"

.PHONY: slice-gds slice-image

slice-gds: $(SLICE_BUILD)/6_final.gds

$(SLICE_STAMPS)/6_final_gds.sha: $(SLICE_BUILD)/6_final.odb stamp-inputs
	$(call content_stamp,ASAP7_USE_VT=$(SLICE_VT))

# The stamp is copied beside a GDS once it is streamed. The top merges the
# GDS only if that copy holds the hash of the slice's final database.
$(SLICE_BUILD)/6_final.gds: $(SLICE_STAMPS)/6_final_gds.sha
	rm -f $@.sha
	$(SLICE_GDS_ORFS) $(abspath $(SLICE_BUILD))/objects/klayout_tech.lef
	$(SLICE_GDS_ORFS) do-klayout
	$(SLICE_GDS_ORFS) do-gds-merged > $(SLICE_BUILD)/logs/6_final_gds.log 2>&1 \
	  || (tail -20 $(SLICE_BUILD)/logs/6_final_gds.log; exit 1)
	cp $(SLICE_BUILD)/6_1_merged.gds $@
	cp $< $@.sha

slice-image: $(SLICE_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $<) IMAGE_FILE=$(abspath runs)/rfa_slice_routed.png \
	  openroad -no_splash -no_init -gui -exit $(SLICE_FLOW)/image.tcl

# ----------------------------------------------------------------------------
# Stamps of an existing build
# ----------------------------------------------------------------------------

# The chain of databases, then the reports and the GDS read from them
SLICE_CHAIN := 1_synth.v:1_synth 2_floorplan.odb:2_floorplan 3_pdn.odb:3_pdn 4_place.odb:4_place \
               5_scan.odb:5_scan 6_cts.odb:6_cts 7_route.odb:7_route 6_final.odb:8_eco
SLICE_SIDE  := reports/4_place_shift.txt:4_place_shift reports/8_final_func.txt:8_final_func \
               reports/8_final_shift.txt:8_final_shift 6_final.gds:6_final_gds

SLICE_STAGES  = $(call stage_paths,$(SLICE_CHAIN) $(SLICE_SIDE),$(SLICE_BUILD),$(SLICE_STAMPS))
SLICE_OUTPUTS = $(foreach stage,$(SLICE_STAGES),$(call stage_output,$(stage)))
SLICE_ADOPTED = $(strip $(call stages_built,$(call stage_paths,$(SLICE_CHAIN),$(SLICE_BUILD),$(SLICE_STAMPS))) \
                  $(call stages_present,$(call stage_paths,$(SLICE_SIDE),$(SLICE_BUILD),$(SLICE_STAMPS))))

.PHONY: slice-stamps

slice-stamps:
	@test -n "$(SLICE_ADOPTED)" || { echo "slice-stamps: $(SLICE_BUILD) holds no synthesized slice"; exit 1; }
	$(call stamp_adopt,$(SLICE_ADOPTED),$(SLICE_OUTPUTS),$(SLICE_BUILD)/6_final.gds)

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

# ----------------------------------------------------------------------------
# Flow self-test
# ----------------------------------------------------------------------------

.PHONY: slice-flow-selftest

SLICE_SELFTEST := $(SLICE_BUILD)/selftest

# $(1) is the case, $(2) the stage script, $(3) its database folder, $(4)
# its SDC and $(5) the messages expected. The case passes only if the stage
# fails and its log holds every message.
define slice_must_fail
	if SLICE_BUILD=$(abspath $(3)) SLICE_SDC=$(abspath $(4)) ROOT=$(abspath $(ROOT)) NUM_CORES=$(NUM_CORES) \
	  openroad -no_init -exit $(SLICE_FLOW)/$(2).tcl > $(SLICE_SELFTEST)/$(1).log 2>&1; then \
	  echo "$(1): $(2).tcl passed a bad input"; exit 1; \
	fi
	for message in $(5); do \
	  grep -q "$$message" $(SLICE_SELFTEST)/$(1).log || { echo "$(1): $(2).tcl failed without '$$message'"; exit 1; }; \
	done
	@echo "$(1): $(2).tcl failed as expected"
endef

# $(1) is the fault, $(2) the database it is made from
define slice_fault
	mkdir -p $(SLICE_SELFTEST)/$(1)
	FAULT=$(1) FAULT_INPUT=$(abspath $(SLICE_BUILD))/$(2) FAULT_OUTPUT=$(abspath $(SLICE_SELFTEST))/$(1)/$(2) \
	  openroad -no_init -exit $(SLICE_FLOW)/faults.tcl > $(SLICE_SELFTEST)/$(1)_fault.log 2>&1
endef

slice-flow-selftest: $(SLICE_BUILD)/2_floorplan.odb $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/4_place.odb
	rm -rf $(SLICE_SELFTEST)
	mkdir -p $(SLICE_SELFTEST)/good
	cp $(SLICE_BUILD)/3_pdn.odb $(SLICE_BUILD)/4_place.odb $(SLICE_SELFTEST)/good

	sed 's/get_ports scan_en]/get_ports scan_enable]/' $(SLICE_SDC_FUNC) > $(SLICE_SELFTEST)/misspelled.func.sdc
	$(call slice_must_fail,misspelled_func,place,$(SLICE_SELFTEST)/good,$(SLICE_SELFTEST)/misspelled.func.sdc,"STA-0366" "constraints match nothing")

	sed 's/get_ports test_mode]/get_ports test_mod]/' $(SLICE_SDC_SHIFT) > $(SLICE_SELFTEST)/misspelled.shift.sdc
	$(call slice_must_fail,misspelled_shift,shift,$(SLICE_SELFTEST)/good,$(SLICE_SELFTEST)/misspelled.shift.sdc,"STA-0366" "constraints match nothing")

	sed 's/{core_rst_n req_/{req_/' $(SLICE_SDC_FUNC) > $(SLICE_SELFTEST)/no_input_delay.func.sdc
	$(call slice_must_fail,no_input_delay,place,$(SLICE_SELFTEST)/good,$(SLICE_SELFTEST)/no_input_delay.func.sdc,"missing set_input_delay")

	sed 's/{req_\* row_\* miss_\* scan_out\*}/{req_* miss_* scan_out*}/' $(SLICE_SDC_FUNC) > $(SLICE_SELFTEST)/no_output_delay.func.sdc
	$(call slice_must_fail,no_output_delay,place,$(SLICE_SELFTEST)/good,$(SLICE_SELFTEST)/no_output_delay.func.sdc,"unconstrained endpoints")

	$(call slice_fault,macros,3_pdn.odb)
	$(call slice_must_fail,macros,place,$(SLICE_SELFTEST)/macros,$(SLICE_SDC_FUNC),"overlaps" "off the placement grid" "outside the core" "not placed" "illegal macro")

	$(call slice_fault,supply,2_floorplan.odb)
	$(call slice_must_fail,supply,pdn,$(SLICE_SELFTEST)/supply,$(SLICE_SDC_FUNC),"supply pins are on no net")
	@echo "slice flow self-test: every bad input stopped its stage"
