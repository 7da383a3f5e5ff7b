# ============================================================================
# rules.mk : top-level flow targets from synthesis to GDS
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_FLOW := flow/uyuni_rfa

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

TOP_RTL      ?= $(abspath rtl/rfa_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
TOP_SDC_FUNC ?= flow/constraints/uyuni_rfa.func.sdc

# The slice back end runs on its own targets. Its files are named by absolute
# paths, so the top takes them as they stand and never starts a slice stage.
# The top is built and signed off on the routed slice. CI places the slice
# only and sets ABSTRACT_SOURCE=place, so that its views come from the placed
# database. Those views and the top built on them have folders of their own,
# which the routed flow never reads.
ABSTRACT_SOURCE ?= route

ifeq ($(ABSTRACT_SOURCE),route)
TOP_BUILD     ?= $(BUILD)/uyuni_rfa
ABSTRACT_DB   ?= $(abspath $(BUILD))/rfa_slice/6_final.odb
ABSTRACT_SPEF ?= $(abspath $(BUILD))/rfa_slice/6_final.spef
ABSTRACT_DIR  ?= $(BUILD)/rfa_slice/abstract
else ifeq ($(ABSTRACT_SOURCE),place)
TOP_BUILD     ?= $(BUILD)/uyuni_rfa_place
ABSTRACT_DB   ?= $(abspath $(BUILD))/rfa_slice/4_place.odb
ABSTRACT_SPEF ?=
ABSTRACT_DIR  ?= $(BUILD)/rfa_slice/abstract_place
else
$(error ABSTRACT_SOURCE is route or place, not '$(ABSTRACT_SOURCE)')
endif

ABSTRACT_SDC ?= flow/constraints/rfa_slice.func.sdc

ABSTRACT_LEF      = $(ABSTRACT_DIR)/rfa_slice.lef
ABSTRACT_SLOW_LIB = $(ABSTRACT_DIR)/rfa_slice_slow.lib
ABSTRACT_FAST_LIB = $(ABSTRACT_DIR)/rfa_slice_fast.lib
ABSTRACT_TYP_LIB  = $(ABSTRACT_DIR)/rfa_slice_typical.lib

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_VT        := LVT RVT SLVT

asap7_groups = AO_$(1)_$(2)_nldm_211120.lib.gz INVBUF_$(1)_$(2)_nldm_220122.lib.gz OA_$(1)_$(2)_nldm_211120.lib.gz \
               SEQ_$(1)_$(2)_nldm_220123.lib SIMPLE_$(1)_$(2)_nldm_211120.lib.gz
asap7_libs   = $(foreach vt,$(TOP_VT),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(call asap7_groups,$(vt),$(1))))

TOP_MACRO_LIBS      := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
ABSTRACT_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

TOP_SLOW_LIBS = $(call asap7_libs,SS) $(TOP_MACRO_LIBS) $(abspath $(ABSTRACT_SLOW_LIB))
TOP_FAST_LIBS = $(call asap7_libs,FF) $(TOP_MACRO_LIBS) $(abspath $(ABSTRACT_FAST_LIB))

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS, so the
# list goes on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_LAYERS = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

TOP_ENV = NUM_CORES=$(FLOW_THREADS) \
          FLOW_HOME=$(FLOW_HOME) \
          TOP_BUILD=$(abspath $(TOP_BUILD)) \
          TOP_SDC_FUNC=$(abspath $(TOP_SDC_FUNC)) \
          TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
          TOP_FAST_LIBS="$(TOP_FAST_LIBS)" \
          TOP_DONT_USE="$(TOP_DONT_USE)" \
          $(TOP_LAYERS)

TOP_OPENROAD = $(TOP_ENV) openroad -no_splash -no_init -exit

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
           WORK_HOME=$(abspath $(TOP_BUILD)) \
           RESULTS_DIR=$(abspath $(TOP_BUILD))/synth \
           OBJECTS_DIR=$(abspath $(TOP_BUILD))/synth/objects \
           REPORTS_DIR=$(abspath $(TOP_BUILD))/reports \
           LOG_DIR=$(abspath $(TOP_BUILD))/logs \
           TOP_RTL="$(TOP_RTL)" \
           SDC_FILE=$(abspath $(TOP_SDC_FUNC)) \
           SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
           SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB)) \
           DONT_USE_CELLS="$(TOP_DONT_USE)" \
           NUM_CORES=$(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

TOP_STAMPS = $(TOP_BUILD)/stamps

# The stage scripts are handed these besides their files. The build folder
# is left out, so a build moved elsewhere redoes no stage.
TOP_SETTINGS = TOP_SLOW_LIBS=$(TOP_SLOW_LIBS) TOP_FAST_LIBS=$(TOP_FAST_LIBS) \
               TOP_DONT_USE=$(TOP_DONT_USE) $(TOP_LAYERS)

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place \
        top-check-floorplan top-check-floorplan-faults top-images

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------

# The views are written one session a corner, because with both corners
# loaded the fast view gets the slow clock-to-output. Those of the routed
# slice carry the insertion delay of the slice tree at its core_clk pin, which
# the top tree balances to. Those of the placed slice have ideal clocks and
# placement parasitics. Each view is written aside and copied in only when
# its content differs, and views.stamp marks the sessions done, so a change
# to the slice that leaves the views as they were does not start the top
# again.
ABSTRACT_VIEWS = $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB) $(ABSTRACT_TYP_LIB)
ABSTRACT_STAMP = $(ABSTRACT_DIR)/views.sha
ABSTRACT_DONE  = $(ABSTRACT_DIR)/views.stamp
ABSTRACT_LOG   = $(TOP_BUILD)/logs/$(notdir $(ABSTRACT_DIR))

# A view that is missing has all of them written again, even where the
# stamp is unchanged
ABSTRACT_MISSING = $(filter-out $(wildcard $(ABSTRACT_VIEWS)),$(ABSTRACT_VIEWS))

ABSTRACT_ENV = $(TOP_ENV) \
               SLICE_DB=$(abspath $(ABSTRACT_DB)) \
               SLICE_SPEF=$(abspath $(ABSTRACT_SPEF)) \
               SLICE_SDC=$(abspath $(ABSTRACT_SDC)) \
               SLICE_VIEWS=$(abspath $(ABSTRACT_DIR))/new

abstract_libs = $(call asap7_libs,$(1)) $(ABSTRACT_MACRO_LIBS)

.PHONY: top-abstract-missing

$(ABSTRACT_STAMP): $(ABSTRACT_DB) $(ABSTRACT_SPEF) $(ABSTRACT_SDC) $(TOP_FLOW)/abstract.tcl stamp-inputs
	$(call content_stamp,$(foreach corner,SS FF TT,$(call abstract_libs,$(corner))))

$(ABSTRACT_DONE): $(ABSTRACT_STAMP) $(if $(ABSTRACT_MISSING),top-abstract-missing)
	mkdir -p $(ABSTRACT_DIR)/new $(TOP_BUILD)/logs
	$(ABSTRACT_ENV) ABSTRACT_CORNER=slow SLICE_LIBS="$(call abstract_libs,SS)" \
	  openroad -no_splash -no_init -exit -log $(ABSTRACT_LOG)_slow.log $(TOP_FLOW)/abstract.tcl
	$(ABSTRACT_ENV) ABSTRACT_CORNER=fast SLICE_LIBS="$(call abstract_libs,FF)" \
	  openroad -no_splash -no_init -exit -log $(ABSTRACT_LOG)_fast.log $(TOP_FLOW)/abstract.tcl
	$(ABSTRACT_ENV) ABSTRACT_CORNER=typical SLICE_LIBS="$(call abstract_libs,TT)" \
	  openroad -no_splash -no_init -exit -log $(ABSTRACT_LOG)_typical.log $(TOP_FLOW)/abstract.tcl
	for view in $(notdir $(ABSTRACT_VIEWS)); do \
	  cmp -s $(ABSTRACT_DIR)/new/$$view $(ABSTRACT_DIR)/$$view || cp $(ABSTRACT_DIR)/new/$$view $(ABSTRACT_DIR)/$$view || exit 1; \
	done
	touch $@

# The views are older than the mark of the sessions that wrote them. Their
# rule runs under make -n and -q as well, so neither lists it.
$(ABSTRACT_VIEWS): $(ABSTRACT_DONE)
	+@:

top-abstract: $(ABSTRACT_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# ORFS does not track its own configuration, so any change here redoes the
# whole synthesis.
$(TOP_STAMPS)/1_synth.sha: $(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_FLOW)/config.mk $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) \
                           stamp-inputs
	$(call content_stamp,DONT_USE_CELLS=$(TOP_DONT_USE))

$(TOP_BUILD)/synth/1_synth.odb: $(TOP_STAMPS)/1_synth.sha
	mkdir -p $(TOP_BUILD)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	cp $(TOP_BUILD)/synth/1_2_yosys.v $(TOP_BUILD)/1_synth.v

top-synth: $(TOP_BUILD)/synth/1_synth.odb

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------

$(TOP_STAMPS)/2_floorplan.sha: $(TOP_BUILD)/synth/1_synth.odb $(TOP_FLOW)/floorplan.tcl flow/handoff/released/uyuni_rfa_2_2.pins stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan.sha
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_STAMPS)/3_pdn.sha: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/3_pdn.sha
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_pdn.log $(TOP_FLOW)/pdn.tcl

$(TOP_STAMPS)/4_place.sha: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_SDC_FUNC) $(ABSTRACT_SLOW_LIB) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/4_place.sha
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_place.log $(TOP_FLOW)/place.tcl

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

top-check-floorplan: $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) CHECK_DB=$(abspath $<) openroad -no_splash -no_init -exit scripts/check_floorplan_top.tcl

# Each copy of the placed top with one fault must fail the check
TOP_FAULTS = orientation margin pin station channel

top-check-floorplan-faults: $(TOP_BUILD)/4_place.odb
	mkdir -p $(TOP_BUILD)/faults
	for fault in $(TOP_FAULTS); do \
	  $(TOP_ENV) CHECK_DB=$(abspath $<) FAULT_DIR=$(abspath $(TOP_BUILD))/faults FAULT=$$fault \
	    openroad -no_splash -no_init -exit $(TOP_FLOW)/floorplan_faults.tcl > $(TOP_BUILD)/faults/$$fault.log 2>&1 || exit 1; \
	  if $(TOP_ENV) CHECK_DB=$(abspath $(TOP_BUILD))/faults/$$fault.odb \
	       openroad -no_splash -no_init -exit scripts/check_floorplan_top.tcl >> $(TOP_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "fault $$fault passed the check"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep '^FAIL' $(TOP_BUILD)/faults/$$fault.log | head -1)"; \
	done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

TOP_IMAGES ?= runs

top-images: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $(TOP_BUILD))/3_pdn.odb IMAGE_KIND=floorplan \
	  IMAGE_FILE=$(abspath $(TOP_IMAGES))/uyuni_rfa_floorplan.png \
	  openroad -no_splash -no_init -gui -exit $(TOP_FLOW)/images.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $(TOP_BUILD))/4_place.odb IMAGE_KIND=placed \
	  IMAGE_FILE=$(abspath $(TOP_IMAGES))/uyuni_rfa_placed.png \
	  openroad -no_splash -no_init -gui -exit $(TOP_FLOW)/images.tcl

.PHONY: top-image-routed

top-image-routed: $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $<) IMAGE_KIND=routed \
	  IMAGE_FILE=$(abspath $(TOP_IMAGES))/uyuni_rfa_routed.png \
	  openroad -no_splash -no_init -gui -exit $(TOP_FLOW)/images.tcl

# ----------------------------------------------------------------------------
# Scan, clock tree, routing and ECO
# ----------------------------------------------------------------------------

# These stages stay out of top-place. A failed stage leaves no database
# behind, so make runs it again.
.PHONY: top-scan top-cts top-route top-eco

# The stages from the clock tree on read both corners' slice views
TOP_CORNER_VIEWS = $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB)

# $(1) is the script and $(2) its log
define top_stage
	$(TOP_OPENROAD) $(TOP_FLOW)/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || (tail -30 $(TOP_BUILD)/logs/$(2).log; rm -f $@; exit 1)
endef

$(TOP_STAMPS)/5_scan.sha: $(TOP_BUILD)/4_place.odb $(TOP_FLOW)/scan.tcl flow/common/scan_stitch.tcl flow/common/spare_cells.tcl $(TOP_SDC_FUNC) \
                          $(ABSTRACT_SLOW_LIB) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/5_scan.odb: $(TOP_STAMPS)/5_scan.sha
	$(call top_stage,scan,5_scan)

$(TOP_STAMPS)/6_cts.sha: $(TOP_BUILD)/5_scan.odb $(TOP_FLOW)/cts.tcl flow/common/memory_gates.tcl flow/common/leaf_nets.tcl $(TOP_FLOW)/corners.tcl $(TOP_SDC_FUNC) \
                         $(TOP_CORNER_VIEWS) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/6_cts.odb: $(TOP_STAMPS)/6_cts.sha
	$(call top_stage,cts,6_cts)

$(TOP_STAMPS)/7_route.sha: $(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/corners.tcl $(TOP_SDC_FUNC) \
                           $(TOP_CORNER_VIEWS) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/7_route.odb: $(TOP_STAMPS)/7_route.sha
	$(call top_stage,route,7_route)

# When the ECO route cannot be cleared, the routed database stands as the
# final one and the ECO's repairs are lost, which the log and the stage's
# summary show. Up to two rounds of eco_bus.tcl then judge the bus inputs on
# the final extraction; a round with nothing short writes nothing.
$(TOP_STAMPS)/8_eco.sha: $(TOP_BUILD)/7_route.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_bus.tcl $(TOP_FLOW)/eco_timing.tcl \
                         flow/common/eco_route.tcl $(TOP_FLOW)/routed_final.tcl \
                         $(TOP_FLOW)/corners.tcl $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/8_eco.sha
	$(call top_stage,eco,8_eco) || \
	  (echo "top ECO stopped: the routed database is written as final"; \
	   $(TOP_OPENROAD) $(TOP_FLOW)/routed_final.tcl > $(TOP_BUILD)/logs/8_routed_final.log 2>&1)
	rm -f $(TOP_BUILD)/reports/8_eco_bus_*_summary.txt
	export ECO_BUS_ROUND=1; $(call top_stage,eco_bus,8_eco_bus_1)
	grep -q "nothing short" $(TOP_BUILD)/reports/8_eco_bus_1_summary.txt || \
	  { export ECO_BUS_ROUND=2; $(call top_stage,eco_bus,8_eco_bus_2); }

# A copy of the placed top with one fault must stop the scan stage with its
# message
.PHONY: top-scan-selftest

TOP_SCAN_FAULTS = second_stage:"feeds no second stage" clock:"has no driver"

top-scan-selftest: $(TOP_BUILD)/4_place.odb
	for entry in $(TOP_SCAN_FAULTS); do \
	  fault=$${entry%%:*}; message=$${entry#*:}; directory=$(abspath $(TOP_BUILD))/faults/scan_$$fault; \
	  $(TOP_ENV) CHECK_DB=$(abspath $<) FAULT=$$fault FAULT_DIR=$$directory \
	    openroad -no_splash -no_init -exit $(TOP_FLOW)/scan_faults.tcl > $(TOP_BUILD)/faults/scan_$$fault.log 2>&1 || exit 1; \
	  if $(TOP_ENV) TOP_BUILD=$$directory openroad -no_splash -no_init -exit $(TOP_FLOW)/scan.tcl \
	       >> $(TOP_BUILD)/faults/scan_$$fault.log 2>&1; then \
	    echo "fault $$fault passed the scan stage"; exit 1; \
	  fi; \
	  grep -q "$$message" $(TOP_BUILD)/faults/scan_$$fault.log || { echo "fault $$fault: no '$$message'"; exit 1; }; \
	  echo "fault $$fault: scan stage stopped with '$$message'"; \
	done

top-scan:  $(TOP_BUILD)/5_scan.odb
top-cts:   $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco:   $(TOP_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout streams the final DEF as ORFS does. The .lyt names its LEFs from
# the DEF's folder, so ORFS gets the top build as its results folder, and a
# DEF streamed from anywhere else would lose its vias. top-gds leaves the
# slices empty, and chip-gds merges the routed slice into all four. Both
# stream through the same 6_1_merged.gds, so chip-gds brings top-gds up to
# date first. That keeps the two from running at once, and the empty-slice
# GDS from falling behind the final top.
.PHONY: top-gds chip-gds

TOP_GDS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
               NUM_CORES=$(FLOW_THREADS) \
               WORK_HOME=$(abspath $(TOP_BUILD)) \
               RESULTS_DIR=$(abspath $(TOP_BUILD)) \
               OBJECTS_DIR=$(abspath $(TOP_BUILD))/objects \
               REPORTS_DIR=$(abspath $(TOP_BUILD))/reports \
               LOG_DIR=$(abspath $(TOP_BUILD))/logs \
               SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
               SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB))

# The slice GDS is taken as it stands, like the other slice files. One that
# was not streamed from the slice's final database is refused rather than
# merged, which the stamp copied beside it tells.
SLICE_GDS      ?= $(abspath $(BUILD))/rfa_slice/6_final.gds
SLICE_FINAL_DB ?= $(abspath $(BUILD))/rfa_slice/6_final.odb

$(TOP_STAMPS)/6_top_gds.sha: $(TOP_BUILD)/6_final.odb $(ABSTRACT_LEF) stamp-inputs
	$(call content_stamp)

$(TOP_BUILD)/6_top.gds: $(TOP_STAMPS)/6_top_gds.sha
	$(TOP_GDS_ORFS) do-klayout_tech do-klayout
	$(TOP_GDS_ORFS) GDS_ALLOW_EMPTY="fake.*|rfa_slice" do-gds-merged \
	  > $(TOP_BUILD)/logs/6_top_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/6_top_gds.log; exit 1)
	mv $(TOP_BUILD)/6_1_merged.gds $@

$(TOP_STAMPS)/6_final_gds.sha: $(TOP_BUILD)/6_final.odb $(ABSTRACT_LEF) $(SLICE_GDS) $(SLICE_FINAL_DB) stamp-inputs
	$(call content_stamp)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/6_final_gds.sha | $(TOP_BUILD)/6_top.gds
	rm -f $@.sha
	@grep -qs "^$$(sha256sum < $(SLICE_FINAL_DB) | cut -c1-64)  " $(SLICE_GDS).sha || { \
	  echo "$(SLICE_GDS) was not streamed from $(SLICE_FINAL_DB), so make slice-gds first"; exit 1; }
	$(TOP_GDS_ORFS) do-klayout_tech do-klayout
	$(TOP_GDS_ORFS) ADDITIONAL_GDS=$(abspath $(SLICE_GDS)) do-gds-merged \
	  > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/6_final_gds.log; exit 1)
	mv $(TOP_BUILD)/6_1_merged.gds $@
	cp $< $@.sha

top-gds:  $(TOP_BUILD)/6_top.gds
chip-gds: $(TOP_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Stamps of an existing build
# ----------------------------------------------------------------------------

# Each stage output and its stamp, in flow order
TOP_CHAIN := synth/1_synth.odb:1_synth 2_floorplan.odb:2_floorplan 3_pdn.odb:3_pdn 4_place.odb:4_place \
             5_scan.odb:5_scan 6_cts.odb:6_cts 7_route.odb:7_route 6_final.odb:8_eco \
             6_top.gds:6_top_gds 6_final.gds:6_final_gds

TOP_STAGES     = $(call stage_paths,$(TOP_CHAIN),$(TOP_BUILD),$(TOP_STAMPS))
ABSTRACT_STAGE = $(ABSTRACT_DONE):$(ABSTRACT_STAMP)
TOP_ADOPTED    = $(strip $(call stages_present,$(ABSTRACT_STAGE)) $(call stages_built,$(TOP_STAGES)))

# The slice's outputs are held old as well, because with an absolute BUILD
# the top names the slice's files as the slice rules do
TOP_HELD = $(foreach stage,$(ABSTRACT_STAGE) $(TOP_STAGES),$(call stage_output,$(stage))) $(SLICE_OUTPUTS)

.PHONY: top-stamps

top-stamps:
	@test -n "$(call stages_built,$(TOP_STAGES))" || { echo "top-stamps: $(TOP_BUILD) holds no synthesized top"; exit 1; }
	$(call stamp_adopt,$(TOP_ADOPTED),$(TOP_HELD))
