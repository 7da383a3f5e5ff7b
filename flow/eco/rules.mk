# ============================================================================
# rules.mk : release 2.1, an ECO on the release 1.2 top
# ============================================================================

# The change of release 2.0 is kept as patches in eco/. Make applies them to
# a copy of the RTL, bench, model and four-state bench in the build folder,
# where the copy is synthesized and tested. rtl/, tb/, model/ and the
# four-state bench stay as released in 1.2.
ECO_DIR     := eco
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/bench.patch)
ECO_SRC     := $(BUILD)/eco/src
ECO_SOURCES := $(shell find rtl tb model -type f | sort) scripts/fourstate_reset.sv

.PHONY: eco-src

# The copy is made again whenever a source or a patch changes, and a patch
# that does not apply cleanly stops the build
$(ECO_SRC)/.applied: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/scripts
	cp scripts/fourstate_reset.sv $(ECO_SRC)/scripts/
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -s < $$p || { echo "$$p does not apply"; exit 1; }; \
	done
	touch $@

eco-src: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same settings and slice views as the top's synthesis, on the copy
ECO_BUILD  ?= $(BUILD)/uyuni_rfa_eco
ECO_STAMPS  = $(ECO_BUILD)/stamps
# The copy holds the released files, so its list follows the top's
ECO_RTL     = $(patsubst $(ROOT)/rtl/%,$(abspath $(ECO_SRC))/rtl/%,$(TOP_RTL))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
           WORK_HOME=$(abspath $(ECO_BUILD)) \
           RESULTS_DIR=$(abspath $(ECO_BUILD))/synth \
           OBJECTS_DIR=$(abspath $(ECO_BUILD))/synth/objects \
           REPORTS_DIR=$(abspath $(ECO_BUILD))/reports \
           LOG_DIR=$(abspath $(ECO_BUILD))/logs \
           TOP_RTL="$(ECO_RTL)" \
           SDC_FILE=$(abspath $(TOP_SDC_FUNC)) \
           SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
           SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB)) \
           DONT_USE_CELLS="$(TOP_DONT_USE)" \
           NUM_CORES=$(FLOW_THREADS)

.PHONY: eco-synth

$(ECO_STAMPS)/1_synth.sha: $(ECO_SRC)/.applied $(TOP_RTL) $(ECO_DIR)/rtl.patch $(TOP_SDC_FUNC) $(TOP_FLOW)/config.mk $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) \
                           stamp-inputs
	$(call content_stamp,DONT_USE_CELLS=$(TOP_DONT_USE))

$(ECO_BUILD)/1_synth_patched.v: $(ECO_STAMPS)/1_synth.sha
	mkdir -p $(ECO_BUILD)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	cp $(ECO_BUILD)/synth/1_2_yosys.v $@

eco-synth: $(ECO_BUILD)/1_synth_patched.v

# ----------------------------------------------------------------------------
# Netlist of the ECO
# ----------------------------------------------------------------------------

# The released netlist with the modules of the patched files taken from the
# patched synthesis, 1_synth.v, is the netlist that the ECO's sign-off
# compares the layout with.
ECO_BASE_SYNTH = $(TOP_BUILD)/1_synth.v
ECO_BASE_DB    = $(TOP_BUILD)/6_final.odb
ECO_BASE_SPEF  = $(TOP_BUILD)/6_final.spef
ECO_BASE_V     = $(TOP_BUILD)/6_final.v

$(ECO_STAMPS)/splice.sha: $(ECO_BUILD)/1_synth_patched.v $(ECO_BASE_SYNTH) $(ECO_DIR)/rtl.patch flow/eco/splice.py \
                          stamp-inputs
	$(call content_stamp)

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/splice.sha
	$(PYTHON) flow/eco/splice.py $(ECO_BASE_SYNTH) $(ECO_BUILD)/1_synth_patched.v $(ECO_DIR)/rtl.patch $@

# Yosys reads both netlists against the Liberty of the top's slow corner,
# which gives every cell's pin directions
eco_json = yosys -q -p "$(foreach lib,$(TOP_SLOW_LIBS),read_liberty -lib $(lib);) read_verilog $(1); \
           hierarchy -top uyuni_rfa; write_json $(2)"

$(ECO_STAMPS)/cones.sha: $(ECO_BUILD)/1_synth.v $(ECO_BASE_SYNTH) $(ECO_BASE_V) $(ECO_DIR)/registers.txt \
                         flow/eco/cones.py stamp-inputs
	$(call content_stamp,$(TOP_SLOW_LIBS))

$(ECO_BUILD)/eco_patch.tcl: $(ECO_STAMPS)/cones.sha
	mkdir -p $(ECO_BUILD)/work
	$(call eco_json,$(ECO_BASE_SYNTH),$(ECO_BUILD)/work/released.json)
	$(call eco_json,$(ECO_BUILD)/1_synth.v,$(ECO_BUILD)/work/patched.json)
	$(PYTHON) flow/eco/cones.py --base $(ECO_BUILD)/work/released.json --patched $(ECO_BUILD)/work/patched.json \
	  --layout-verilog $(ECO_BASE_V) --registers $(ECO_DIR)/registers.txt --liberty $(TOP_SLOW_LIBS) \
	  --patch $@.new > $(ECO_BUILD)/work/cones.log || (cat $(ECO_BUILD)/work/cones.log; exit 1)
	head -4 $(ECO_BUILD)/work/cones.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

.PHONY: eco-layout eco

ECO_ENV = $(TOP_ENV) TOP_BUILD=$(abspath $(ECO_BUILD)) \
          ECO_START_SPEF=$(abspath $(ECO_BASE_SPEF)) \
          ECO_PATCH=$(abspath $(ECO_BUILD))/eco_patch.tcl

$(ECO_STAMPS)/eco.sha: $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BUILD)/eco_patch.tcl flow/eco/eco.tcl flow/common/eco_route.tcl flow/common/eco_figures.tcl $(TOP_FLOW)/corners.tcl \
                       $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/eco.sha
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_BASE_DB) $(ECO_BUILD)/0_start.odb
	$(ECO_ENV) openroad -no_splash -no_init -exit flow/eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/logs/eco.log; rm -f $@; exit 1)
	rm $(ECO_BUILD)/0_start.odb

eco-layout: $(ECO_BUILD)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# Streamed as the top's, with the routed slice merged into all four places
ECO_GDS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
               NUM_CORES=$(FLOW_THREADS) \
               WORK_HOME=$(abspath $(ECO_BUILD)) \
               RESULTS_DIR=$(abspath $(ECO_BUILD)) \
               OBJECTS_DIR=$(abspath $(ECO_BUILD))/objects \
               REPORTS_DIR=$(abspath $(ECO_BUILD))/reports \
               LOG_DIR=$(abspath $(ECO_BUILD))/logs \
               SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
               SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB))

.PHONY: eco-gds

$(ECO_STAMPS)/6_final_gds.sha: $(ECO_BUILD)/6_final.odb $(ABSTRACT_LEF) $(SLICE_GDS) $(SLICE_FINAL_DB) stamp-inputs
	$(call content_stamp)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/6_final_gds.sha
	rm -f $@.sha
	@grep -qs "^$$(sha256sum < $(SLICE_FINAL_DB) | cut -c1-64)  " $(SLICE_GDS).sha || { \
	  echo "$(SLICE_GDS) was not streamed from $(SLICE_FINAL_DB), so make slice-gds first"; exit 1; }
	$(ECO_GDS_ORFS) do-klayout_tech do-klayout
	$(ECO_GDS_ORFS) ADDITIONAL_GDS=$(abspath $(SLICE_GDS)) do-gds-merged \
	  > $(ECO_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(ECO_BUILD)/logs/6_final_gds.log; exit 1)
	mv $(ECO_BUILD)/6_1_merged.gds $@
	cp $< $@.sha

eco-gds: $(ECO_BUILD)/6_final.gds

# The ECO alone, on a kept build of release 1.2
eco: eco-layout eco-gds

# ----------------------------------------------------------------------------
# Project checks of the ECO'd top
# ----------------------------------------------------------------------------

# The checks of the release, run on the ECO's database, netlist, SPEF and
# chain report and on the patched RTL
ECO_CHECKS     = $(BUILD)/checks_eco
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_CHECKS) CHECK_TOP_DB=$(ECO_BUILD)/6_final.odb \
                 TOP_NETLIST=$(ECO_BUILD)/6_final.v TOP_SPEF=$(ECO_BUILD)/6_final.spef \
                 TOP_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt TOP_SCAN_EXCEPTIONS=flow/eco/scan_exceptions.txt \
                 BUDGET_DB=$(ECO_BUILD)/6_final.odb BUDGET_SPEF=$(ECO_BUILD)/6_final.spef \
                 TOP_SIGNOFF=$(BUILD)/signoff/uyuni_rfa_2_1

.PHONY: eco-check-fourstate eco-check-slvt eco-check-scan eco-check-flat eco-check-skew eco-check-channels \
        eco-check-budgets eco-check-ir-sum eco-check-lef eco-check-lef-selftest

eco-check-fourstate: $(ECO_SRC)/.applied
	bash scripts/run_fourstate.sh $(ECO_SRC)/rtl $(ECO_CHECKS)/fourstate $(ECO_SRC)/scripts/fourstate_reset.sv

eco-check-slvt:
	$(MAKE) --no-print-directory check-slvt-top $(ECO_CHECK_VARS)

eco-check-scan:
	$(MAKE) --no-print-directory check-scan-top $(ECO_CHECK_VARS)

eco-check-flat:
	$(MAKE) --no-print-directory check-flat $(ECO_CHECK_VARS)

eco-check-skew:
	$(MAKE) --no-print-directory check-skew $(ECO_CHECK_VARS)

eco-check-channels:
	$(MAKE) --no-print-directory check-channels $(ECO_CHECK_VARS)

eco-check-budgets:
	$(MAKE) --no-print-directory check-budgets $(ECO_CHECK_VARS)

eco-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum $(ECO_CHECK_VARS)

# The top abstract of release 2.1 must equal that of release 1.2, pin for pin
eco-check-lef:
	$(PYTHON) scripts/lef_pins.py $(HANDOFF_RELEASED)/uyuni_rfa.lef $(HANDOFF_DIR)/uyuni_rfa.lef

# A copy of the abstract with one pin moved by 1 nm, one without a pin and a
# missing file must fail
LEF_SELFTEST := $(ECO_CHECKS)/lef_selftest

eco-check-lef-selftest:
	rm -rf $(LEF_SELFTEST)
	mkdir -p $(LEF_SELFTEST)
	$(PYTHON) scripts/lef_pins.py $(HANDOFF_DIR)/uyuni_rfa.lef $(HANDOFF_DIR)/uyuni_rfa.lef > $(LEF_SELFTEST)/same.log
	awk '/^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' \
	  $(HANDOFF_DIR)/uyuni_rfa.lef > $(LEF_SELFTEST)/moved.lef
	! cmp -s $(HANDOFF_DIR)/uyuni_rfa.lef $(LEF_SELFTEST)/moved.lef || { echo "no pin was moved"; exit 1; }
	! $(PYTHON) scripts/lef_pins.py $(HANDOFF_DIR)/uyuni_rfa.lef $(LEF_SELFTEST)/moved.lef > $(LEF_SELFTEST)/moved.log
	grep -q "^FAIL  pin .* differs" $(LEF_SELFTEST)/moved.log
	awk '/^  PIN / && !done { skip = $$2; done = 1 } skip == "" { print } /^  END / && $$2 == skip { skip = "" }' \
	  $(HANDOFF_DIR)/uyuni_rfa.lef > $(LEF_SELFTEST)/dropped.lef
	! $(PYTHON) scripts/lef_pins.py $(HANDOFF_DIR)/uyuni_rfa.lef $(LEF_SELFTEST)/dropped.lef > $(LEF_SELFTEST)/dropped.log
	grep -q "^FAIL  pin .* is missing" $(LEF_SELFTEST)/dropped.log
	! $(PYTHON) scripts/lef_pins.py $(HANDOFF_DIR)/uyuni_rfa.lef $(LEF_SELFTEST)/missing.lef > $(LEF_SELFTEST)/missing.log 2>&1
	@echo "lef_pins failed on a pin moved by 1 nm, a pin left out and a missing file"

# ----------------------------------------------------------------------------
# Hand-off of release 1.2
# ----------------------------------------------------------------------------

# make handoff writes the views of release 2.1 from the ECO's database. The
# views of release 1.2 come from the release's own database, into a folder
# of their own.
HANDOFF_RELEASED ?= $(BUILD)/handoff_1_2

.PHONY: handoff-1.2

handoff-1.2:
	$(MAKE) --no-print-directory handoff HANDOFF_TOP=$(TOP_BUILD) HANDOFF_DIR=$(HANDOFF_RELEASED)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: eco-image

eco-image: $(ECO_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $<) IMAGE_ADDED=$(abspath $(ECO_BUILD))/reports/eco_cells_added.txt \
	  IMAGE_FILE=$(abspath $(TOP_IMAGES))/uyuni_rfa_2_1_cells.png \
	  openroad -no_splash -no_init -gui -exit flow/eco/image.tcl

# The four-state bench of release 2.0 must fail on the RTL of release 1.2,
# whose error row carries zero data
.PHONY: eco-check-fourstate-selftest

eco-check-fourstate-selftest: $(ECO_SRC)/.applied
	! bash scripts/run_fourstate.sh rtl $(ECO_CHECKS)/fourstate_released $(ECO_SRC)/scripts/fourstate_reset.sv \
	  > $(ECO_CHECKS)/fourstate_released.log 2>&1
	grep -q "expected an 8-bit grey error row" $(ECO_CHECKS)/fourstate_released.log
	@echo "fourstate_reset of release 2.0 failed on the RTL of release 1.2"

# The patch writer must refuse rules that name the wrong analog for the new
# order bit (bit 2 reads the slice's low bit, not the sample size) and a
# missing netlist
.PHONY: eco-cones-selftest

ECO_CONES_SELFTEST := $(ECO_CHECKS)/cones_selftest

eco-cones-selftest: $(ECO_BUILD)/eco_patch.tcl
	rm -rf $(ECO_CONES_SELFTEST)
	mkdir -p $(ECO_CONES_SELFTEST)
	sed 's/entries\[\*\]\[3\]/entries[*][2]/' $(ECO_DIR)/registers.txt > $(ECO_CONES_SELFTEST)/wrong_analog.txt
	! cmp -s $(ECO_DIR)/registers.txt $(ECO_CONES_SELFTEST)/wrong_analog.txt
	! $(PYTHON) flow/eco/cones.py --base $(ECO_BUILD)/work/released.json --patched $(ECO_BUILD)/work/patched.json \
	  --layout-verilog $(ECO_BASE_V) --registers $(ECO_CONES_SELFTEST)/wrong_analog.txt --liberty $(TOP_SLOW_LIBS) \
	  --patch $(ECO_CONES_SELFTEST)/wrong_analog.tcl > $(ECO_CONES_SELFTEST)/wrong_analog.log 2>&1
	grep -q "than its analog\|from its analog" $(ECO_CONES_SELFTEST)/wrong_analog.log
	! $(PYTHON) flow/eco/cones.py --base $(ECO_CONES_SELFTEST)/missing.json --patched $(ECO_BUILD)/work/patched.json \
	  --layout-verilog $(ECO_BASE_V) --registers $(ECO_DIR)/registers.txt --liberty $(TOP_SLOW_LIBS) \
	  --patch $(ECO_CONES_SELFTEST)/missing.tcl > $(ECO_CONES_SELFTEST)/missing.log 2>&1
	@echo "cones.py refused the wrong analog of the order bit and a missing netlist"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every spare_ cell of a database with its place, whether a later ECO has
# used it, and its area and typical leakage. The count must be the planned
# one, nine clusters of 22, unless SPARES_PLANNED is given empty, and the
# cells in use must be those that SPARES_USED lists, where it is given.
.PHONY: spares spares-selftest

SPARES_DB      ?= $(ECO_BUILD)/6_final.odb
SPARES_PLANNED ?= 198
SPARES_REPORT  ?= $(ECO_BUILD)/reports/spares.txt
SPARES_USED    ?=
SPARES_LIBS     = $(subst _SS_,_TT_,$(foreach lib,$(TOP_SLOW_LIBS),$(if $(findstring asap7sc7p5t_,$(lib)),$(lib))))

spares:
	mkdir -p $(dir $(SPARES_REPORT))
	SPARES_DB=$(abspath $(SPARES_DB)) SPARES_LIBS="$(SPARES_LIBS)" SPARES_PLANNED="$(SPARES_PLANNED)" \
	  SPARES_USED="$(if $(SPARES_USED),$(abspath $(SPARES_USED)))" \
	  SPARES_REPORT=$(abspath $(SPARES_REPORT)) \
	  openroad -no_splash -no_init -exit flow/eco/spares.tcl > $(SPARES_REPORT:.txt=.log) 2>&1 \
	  || (tail -20 $(SPARES_REPORT:.txt=.log); exit 1)
	cat $(SPARES_REPORT)

# The list must fail on the release 1.2 database, which holds no spare cell
spares-selftest: $(TOP_BUILD)/6_final.odb
	mkdir -p $(ECO_CHECKS)/spares_selftest
	! $(MAKE) --no-print-directory spares SPARES_DB=$(TOP_BUILD)/6_final.odb \
	  SPARES_REPORT=$(ECO_CHECKS)/spares_selftest/spares.txt > $(ECO_CHECKS)/spares_selftest/run.log 2>&1
	grep -q "no spare cell" $(ECO_CHECKS)/spares_selftest/spares.log
	@echo "the spare list failed on the release 1.2 database, which has no spare cell"
