# ============================================================================
# rules.mk : release 2.2, a metal-only ECO on the release 2.1 top
# ============================================================================

# The change of release 2.2 is kept as patches in eco/ that apply on top of
# those of release 2.1. Make applies all of them to a copy of the RTL, bench,
# model and four-state bench in the build folder. rtl/, tb/ and model/ stay
# as released in 1.2.
ECO22_PATCHES := $(ECO_PATCHES) $(ECO_DIR)/rtl_2_2.patch $(wildcard $(ECO_DIR)/bench_2_2.patch)
ECO22_SRC     := $(BUILD)/eco_2_2/src

.PHONY: eco22-src

$(ECO22_SRC)/.applied: $(ECO_SOURCES) $(ECO22_PATCHES)
	rm -rf $(ECO22_SRC)
	mkdir -p $(ECO22_SRC)/scripts
	cp -r rtl tb model $(ECO22_SRC)/
	cp scripts/fourstate_reset.sv $(ECO22_SRC)/scripts/
	for p in $(ECO22_PATCHES); do \
	  patch -d $(ECO22_SRC) -p1 --forward --no-backup-if-mismatch -s < $$p || { echo "$$p does not apply"; exit 1; }; \
	done
	touch $@

eco22-src: $(ECO22_SRC)/.applied

include flow/eco_2_2/bench.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The same settings and slice views as the top's synthesis, on the copy
ECO22_BUILD ?= $(BUILD)/uyuni_rfa_2_2
ECO22_STAMPS = $(ECO22_BUILD)/stamps
ECO22_RTL    = $(patsubst $(ROOT)/rtl/%,$(abspath $(ECO22_SRC))/rtl/%,$(TOP_RTL))

ECO22_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
             WORK_HOME=$(abspath $(ECO22_BUILD)) \
             RESULTS_DIR=$(abspath $(ECO22_BUILD))/synth \
             OBJECTS_DIR=$(abspath $(ECO22_BUILD))/synth/objects \
             REPORTS_DIR=$(abspath $(ECO22_BUILD))/reports \
             LOG_DIR=$(abspath $(ECO22_BUILD))/logs \
             TOP_RTL="$(ECO22_RTL)" \
             SDC_FILE=$(abspath $(TOP_SDC_FUNC)) \
             SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
             SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB)) \
             DONT_USE_CELLS="$(TOP_DONT_USE)" \
             NUM_CORES=$(FLOW_THREADS)

.PHONY: eco22-synth

$(ECO22_STAMPS)/1_synth.sha: $(ECO22_SRC)/.applied $(TOP_RTL) $(ECO22_PATCHES) $(TOP_SDC_FUNC) $(TOP_FLOW)/config.mk \
                             $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) stamp-inputs
	$(call content_stamp,DONT_USE_CELLS=$(TOP_DONT_USE))

$(ECO22_BUILD)/1_synth_patched.v: $(ECO22_STAMPS)/1_synth.sha
	mkdir -p $(ECO22_BUILD)
	$(ECO22_ORFS) clean_synth
	$(ECO22_ORFS) synth
	cp $(ECO22_BUILD)/synth/1_2_yosys.v $@

eco22-synth: $(ECO22_BUILD)/1_synth_patched.v

# The netlist of release 2.1 with the modules of the files that the 2.2
# patch changes taken from the new synthesis. The sign-off compares the
# layout with it.
$(ECO22_STAMPS)/splice.sha: $(ECO22_BUILD)/1_synth_patched.v $(ECO_BUILD)/1_synth.v $(ECO_DIR)/rtl_2_2.patch \
                            flow/eco/splice.py stamp-inputs
	$(call content_stamp)

$(ECO22_BUILD)/1_synth.v: $(ECO22_STAMPS)/splice.sha
	$(PYTHON) flow/eco/splice.py $(ECO_BUILD)/1_synth.v $(ECO22_BUILD)/1_synth_patched.v $(ECO_DIR)/rtl_2_2.patch $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

.PHONY: eco22-layout eco22-gds eco22

ECO22_ENV = $(TOP_ENV) TOP_BUILD=$(abspath $(ECO22_BUILD)) \
            ECO_START_SPEF=$(abspath $(ECO_BUILD))/6_final.spef \
            ECO_START_DEF=$(abspath $(ECO_BUILD))/6_final.def

$(ECO22_STAMPS)/eco.sha: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/6_final.def \
                         flow/eco_2_2/eco.tcl flow/common/eco_route.tcl flow/common/eco_figures.tcl \
                         $(TOP_FLOW)/corners.tcl $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) stamp-inputs
	$(call content_stamp,$(TOP_SETTINGS))

$(ECO22_BUILD)/6_final.odb: $(ECO22_STAMPS)/eco.sha
	mkdir -p $(ECO22_BUILD)/logs $(ECO22_BUILD)/reports
	cp $(ECO_BUILD)/6_final.odb $(ECO22_BUILD)/0_start.odb
	$(ECO22_ENV) openroad -no_splash -no_init -exit flow/eco_2_2/eco.tcl > $(ECO22_BUILD)/logs/eco.log 2>&1 \
	  || (tail -30 $(ECO22_BUILD)/logs/eco.log; rm -f $@; exit 1)
	rm $(ECO22_BUILD)/0_start.odb

eco22-layout: $(ECO22_BUILD)/6_final.odb

# Streamed as the top's, with the routed slice merged into all four places
ECO22_GDS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) \
                 NUM_CORES=$(FLOW_THREADS) \
                 WORK_HOME=$(abspath $(ECO22_BUILD)) \
                 RESULTS_DIR=$(abspath $(ECO22_BUILD)) \
                 OBJECTS_DIR=$(abspath $(ECO22_BUILD))/objects \
                 REPORTS_DIR=$(abspath $(ECO22_BUILD))/reports \
                 LOG_DIR=$(abspath $(ECO22_BUILD))/logs \
                 SLICE_LEF=$(abspath $(ABSTRACT_LEF)) \
                 SLICE_SLOW_LIB=$(abspath $(ABSTRACT_SLOW_LIB))

$(ECO22_STAMPS)/6_final_gds.sha: $(ECO22_BUILD)/6_final.odb $(ABSTRACT_LEF) $(SLICE_GDS) $(SLICE_FINAL_DB) stamp-inputs
	$(call content_stamp)

$(ECO22_BUILD)/6_final.gds: $(ECO22_STAMPS)/6_final_gds.sha
	rm -f $@.sha
	@grep -qs "^$$(sha256sum < $(SLICE_FINAL_DB) | cut -c1-64)  " $(SLICE_GDS).sha || { \
	  echo "$(SLICE_GDS) was not streamed from $(SLICE_FINAL_DB), so make slice-gds first"; exit 1; }
	$(ECO22_GDS_ORFS) do-klayout_tech do-klayout
	$(ECO22_GDS_ORFS) ADDITIONAL_GDS=$(abspath $(SLICE_GDS)) do-gds-merged \
	  > $(ECO22_BUILD)/logs/6_final_gds.log 2>&1 || (tail -20 $(ECO22_BUILD)/logs/6_final_gds.log; exit 1)
	mv $(ECO22_BUILD)/6_1_merged.gds $@
	cp $< $@.sha

eco22-gds: $(ECO22_BUILD)/6_final.gds

# The ECO alone, on a kept build of release 2.1, with the netlist that its
# sign-off compares the layout with
eco22: eco22-layout eco22-gds $(ECO22_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares that the stage used must be exactly those in use in its
# database, and the same list must fail on the database of release 2.1
.PHONY: eco22-spares eco22-spares-selftest

eco22-spares: $(ECO22_BUILD)/6_final.odb
	$(MAKE) --no-print-directory spares SPARES_DB=$< SPARES_REPORT=$(ECO22_BUILD)/reports/spares.txt \
	  SPARES_USED=$(ECO22_BUILD)/reports/eco_spares_used.txt

eco22-spares-selftest: $(ECO22_BUILD)/6_final.odb
	mkdir -p $(ECO22_CHECKS)/spares_selftest
	! $(MAKE) --no-print-directory spares SPARES_DB=$(ECO_BUILD)/6_final.odb \
	  SPARES_REPORT=$(ECO22_CHECKS)/spares_selftest/spares.txt SPARES_USED=$(ECO22_BUILD)/reports/eco_spares_used.txt \
	  > $(ECO22_CHECKS)/spares_selftest/run.log 2>&1
	grep -q "spares in use: 0 " $(ECO22_CHECKS)/spares_selftest/spares.log
	@echo "the spare list of release 2.2 failed on the release 2.1 database, where no spare is in use"

# ----------------------------------------------------------------------------
# Project checks of the release 2.2 top
# ----------------------------------------------------------------------------

# The checks of the release on the 2.2 database, netlist and SPEF. The scan
# chains are those of release 2.1, since no scan connection changes.
ECO22_CHECKS     = $(BUILD)/checks_2_2
ECO22_CHECK_VARS = CHECKS_BUILD=$(ECO22_CHECKS) CHECK_TOP_DB=$(ECO22_BUILD)/6_final.odb \
                   TOP_NETLIST=$(ECO22_BUILD)/6_final.v TOP_SPEF=$(ECO22_BUILD)/6_final.spef \
                   TOP_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt TOP_SCAN_EXCEPTIONS=flow/eco/scan_exceptions.txt \
                   BUDGET_DB=$(ECO22_BUILD)/6_final.odb BUDGET_SPEF=$(ECO22_BUILD)/6_final.spef \
                   TOP_SIGNOFF=$(BUILD)/signoff/uyuni_rfa_2_2

.PHONY: eco22-check-fourstate eco22-check-slvt eco22-check-scan eco22-check-flat eco22-check-skew \
        eco22-check-channels eco22-check-budgets eco22-check-ir-sum eco22-check-lef

eco22-check-fourstate: $(ECO22_SRC)/.applied
	bash scripts/run_fourstate.sh $(ECO22_SRC)/rtl $(ECO22_CHECKS)/fourstate $(ECO22_SRC)/scripts/fourstate_reset.sv

eco22-check-slvt:
	$(MAKE) --no-print-directory check-slvt-top $(ECO22_CHECK_VARS)

eco22-check-scan:
	$(MAKE) --no-print-directory check-scan-top $(ECO22_CHECK_VARS)

eco22-check-flat:
	$(MAKE) --no-print-directory check-flat $(ECO22_CHECK_VARS)

eco22-check-skew:
	$(MAKE) --no-print-directory check-skew $(ECO22_CHECK_VARS)

eco22-check-channels:
	$(MAKE) --no-print-directory check-channels $(ECO22_CHECK_VARS)

eco22-check-budgets:
	$(MAKE) --no-print-directory check-budgets $(ECO22_CHECK_VARS)

eco22-check-ir-sum:
	$(MAKE) --no-print-directory check-ir-sum $(ECO22_CHECK_VARS)

# The top abstract of release 2.2 must equal that of release 1.2, pin for pin
eco22-check-lef:
	$(PYTHON) scripts/lef_pins.py $(HANDOFF_RELEASED)/uyuni_rfa.lef $(HANDOFF_DIR)/uyuni_rfa.lef

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Every spare cell, those in use in the second colour
.PHONY: eco22-image

eco22-image: $(ECO22_BUILD)/6_final.odb
	awk 'NR > 1 && $$1 ~ /^spare_/ { print $$1, $$2 }' $(ECO22_BUILD)/reports/spares.txt > $(ECO22_BUILD)/reports/spares_all.txt
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(abspath $<) IMAGE_ADDED=$(abspath $(ECO22_BUILD))/reports/spares_all.txt \
	  IMAGE_USED=$(abspath $(ECO22_BUILD))/reports/eco_spares_used.txt \
	  IMAGE_FILE=$(abspath $(TOP_IMAGES))/uyuni_rfa_2_2_spares.png \
	  openroad -no_splash -no_init -gui -exit flow/eco/image.tcl

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

include flow/eco_2_2/masks.mk

eco22-check-masks: $(ECO22_BUILD)/6_final.gds
