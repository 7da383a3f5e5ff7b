# ============================================================================
# rules.mk : hand-off views of the final block
# ============================================================================

HANDOFF_DIR  ?= $(BUILD)/handoff
HANDOFF_FLOW := flow/handoff
HANDOFF_WORK  = $(HANDOFF_DIR)/work

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final databases of one run. Each folder can be pointed at a copy, and
# then no flow stage is started to remake it. The top and the slice views are
# the routed ones even under ABSTRACT_SOURCE=place, whose trial top and views
# are never handed off.
HANDOFF_TOP      ?= $(BUILD)/uyuni_rfa
HANDOFF_SLICE    ?= $(BUILD)/rfa_slice
HANDOFF_ABSTRACT ?= $(BUILD)/rfa_slice/abstract

HANDOFF_TOP_DB    = $(HANDOFF_TOP)/6_final.odb
HANDOFF_TOP_SPEF  = $(HANDOFF_TOP)/6_final.spef
HANDOFF_TOP_SHIFT = flow/constraints/uyuni_rfa.shift.sdc

HANDOFF_SLOW_LIBS = $(call asap7_libs,SS) $(TOP_MACRO_LIBS) $(abspath $(HANDOFF_ABSTRACT)/rfa_slice_slow.lib)
HANDOFF_FAST_LIBS = $(call asap7_libs,FF) $(TOP_MACRO_LIBS) $(abspath $(HANDOFF_ABSTRACT)/rfa_slice_fast.lib)

HANDOFF_ENV = NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
              HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
              HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
              TOP_DB=$(abspath $(HANDOFF_TOP_DB)) \
              TOP_SPEF=$(abspath $(HANDOFF_TOP_SPEF)) \
              TOP_SDC=$(abspath $(TOP_SDC_FUNC))

HANDOFF_OPENROAD = openroad -no_splash -no_init -exit

# Content stamps of the hand-off steps
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps

# $(1) is the script, $(2) the corner and $(3) its libraries
define handoff_session
	$(HANDOFF_ENV) VIEW_CORNER=$(2) TOP_LIBS="$(3)" $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/$(1).tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1)
endef

.PHONY: handoff handoff-views handoff-pins handoff-stations handoff-gds

# ----------------------------------------------------------------------------
# Top LEF and Liberty
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With both loaded, the fast
# view took the slow clock-to-output and hid hold misses at the chip.
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_DIR)/,uyuni_rfa.lef uyuni_rfa_slow.lib uyuni_rfa_fast.lib)

$(HANDOFF_STAMPS)/views.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_FLOW)/views.tcl $(TOP_SDC_FUNC) \
                             $(HANDOFF_ABSTRACT)/rfa_slice_slow.lib $(HANDOFF_ABSTRACT)/rfa_slice_fast.lib stamp-inputs
	$(call content_stamp,$(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS))

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_STAMPS)/views.sha
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,views,slow,$(HANDOFF_SLOW_LIBS))
	$(call handoff_session,views,fast,$(HANDOFF_FAST_LIBS))

handoff-views: $(HANDOFF_TOP_VIEWS)

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The table is checked against the ports of the frozen RTL
$(HANDOFF_STAMPS)/pins.sha: $(HANDOFF_TOP_DB) $(HANDOFF_FLOW)/pins.tcl $(HANDOFF_FLOW)/check_pins.py $(TOP_SDC_FUNC) \
                            rtl/top/uyuni_rfa.sv rtl/rfa_pkg.sv $(HANDOFF_ABSTRACT)/rfa_slice_slow.lib stamp-inputs
	$(call content_stamp,$(HANDOFF_SLOW_LIBS))

$(HANDOFF_DIR)/pins.csv: $(HANDOFF_STAMPS)/pins.sha
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) PIN_TABLE=$(abspath $@).new TOP_LIBS="$(HANDOFF_SLOW_LIBS)" $(HANDOFF_OPENROAD) \
	  $(HANDOFF_FLOW)/pins.tcl > $(HANDOFF_WORK)/pins.log 2>&1 || (tail -20 $(HANDOFF_WORK)/pins.log; exit 1)
	$(PYTHON) $(HANDOFF_FLOW)/check_pins.py $@.new rtl/top/uyuni_rfa.sv rtl/rfa_pkg.sv
	mv $@.new $@

handoff-pins: $(HANDOFF_DIR)/pins.csv

# ----------------------------------------------------------------------------
# Coefficient bus stations
# ----------------------------------------------------------------------------

HANDOFF_STATION_VIEWS = $(addprefix $(HANDOFF_DIR)/,coef_stations.txt coef_bus_slack.csv)

$(HANDOFF_STAMPS)/stations.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_FLOW)/stations.tcl $(TOP_SDC_FUNC) \
                                $(HANDOFF_ABSTRACT)/rfa_slice_slow.lib $(HANDOFF_ABSTRACT)/rfa_slice_fast.lib stamp-inputs
	$(call content_stamp,$(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS))

$(HANDOFF_STATION_VIEWS) &: $(HANDOFF_STAMPS)/stations.sha
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/coef_bus_slow.csv $(HANDOFF_WORK)/coef_bus_fast.csv
	$(call handoff_session,stations,slow,$(HANDOFF_SLOW_LIBS))
	$(call handoff_session,stations,fast,$(HANDOFF_FAST_LIBS))
	cat $(HANDOFF_WORK)/coef_bus_slow.csv > $(HANDOFF_DIR)/coef_bus_slack.csv
	tail -n +2 $(HANDOFF_WORK)/coef_bus_fast.csv >> $(HANDOFF_DIR)/coef_bus_slack.csv

handoff-stations: $(HANDOFF_STATION_VIEWS)

# ----------------------------------------------------------------------------
# Assembled GDS
# ----------------------------------------------------------------------------

# The layout must come from the run that wrote both final databases, so a
# GDS older than either of them is refused. Pointed at the top build, make
# streams it again first (chip-gds). A database written again byte for byte
# leaves the GDS as it was, so an older GDS still passes when the top's GDS
# stamp holds the hash of that database and is no newer than the GDS.
HANDOFF_GDS_STAMP = $(HANDOFF_TOP)/stamps/6_final_gds.sha

$(HANDOFF_STAMPS)/gds.sha: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP_DB) $(HANDOFF_SLICE)/6_final.odb \
                           $(HANDOFF_FLOW)/gds.py stamp-inputs
	$(call content_stamp)

$(HANDOFF_DIR)/uyuni_rfa.gds: $(HANDOFF_STAMPS)/gds.sha
	mkdir -p $(HANDOFF_WORK)
	for database in $(HANDOFF_TOP_DB) $(HANDOFF_SLICE)/6_final.odb; do \
	  if [ $(HANDOFF_TOP)/6_final.gds -ot $$database ] && \
	     ! { [ ! $(HANDOFF_GDS_STAMP) -nt $(HANDOFF_TOP)/6_final.gds ] && \
	         grep -qs "^$$(sha256sum < $$database | cut -c1-64) " $(HANDOFF_GDS_STAMP); }; then \
	    echo "FAIL  $(HANDOFF_TOP)/6_final.gds is older than $$database"; exit 1; \
	  fi; \
	done
	QT_QPA_PLATFORM=offscreen klayout -b -rd gds=$(abspath $(HANDOFF_TOP))/6_final.gds \
	  -r $(HANDOFF_FLOW)/gds.py > $(HANDOFF_WORK)/gds.log 2>&1 || (cat $(HANDOFF_WORK)/gds.log; exit 1)
	cat $(HANDOFF_WORK)/gds.log
	cp $(HANDOFF_TOP)/6_final.gds $@

handoff-gds: $(HANDOFF_DIR)/uyuni_rfa.gds

# ----------------------------------------------------------------------------
# Collected views
# ----------------------------------------------------------------------------

# One extraction serves both corners, because ASAP7 has one set of
# extraction rules, so each level has one SPEF
HANDOFF_COPIES = uyuni_rfa.v:$(HANDOFF_TOP)/6_final.v \
                 uyuni_rfa.spef:$(HANDOFF_TOP_SPEF) \
                 uyuni_rfa.func.sdc:$(TOP_SDC_FUNC) \
                 uyuni_rfa.shift.sdc:$(HANDOFF_TOP_SHIFT) \
                 rfa_slice.lef:$(HANDOFF_ABSTRACT)/rfa_slice.lef \
                 rfa_slice_slow.lib:$(HANDOFF_ABSTRACT)/rfa_slice_slow.lib \
                 rfa_slice_fast.lib:$(HANDOFF_ABSTRACT)/rfa_slice_fast.lib \
                 rfa_slice.v:$(HANDOFF_SLICE)/6_final.v \
                 rfa_slice.spef:$(HANDOFF_SLICE)/6_final.spef \
                 rfa_slice.func.sdc:flow/constraints/rfa_slice.func.sdc \
                 rfa_slice.shift.sdc:flow/constraints/rfa_slice.shift.sdc

HANDOFF_VIEWS = uyuni_rfa.gds $(notdir $(HANDOFF_TOP_VIEWS)) pins.csv $(notdir $(HANDOFF_STATION_VIEWS)) \
                $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy))))

# Every view is checked at the end, so a view that a step left empty or
# never wrote stops the target
handoff: handoff-gds handoff-views handoff-pins handoff-stations
	for copy in $(HANDOFF_COPIES); do \
	  cp $${copy#*:} $(HANDOFF_DIR)/$${copy%%:*} || exit 1; \
	done
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF_DIR)/$$view ]; then \
	    printf '%-24s %12s bytes\n' $$view $$(wc -c < $(HANDOFF_DIR)/$$view); \
	  else \
	    echo "FAIL  $(HANDOFF_DIR)/$$view is missing or empty"; missing=$$((missing + 1)); \
	  fi; \
	done > $(HANDOFF_DIR)/views.txt; \
	cat $(HANDOFF_DIR)/views.txt; \
	if [ $$missing -gt 0 ]; then echo "handoff: $$missing views missing or empty"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"
