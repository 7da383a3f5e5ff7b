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

HANDOFF_ENV = NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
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

$(HANDOFF_STAMPS)/views.sha: $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SPEF) $(HANDOFF_FLOW)/views.tcl $(HANDOFF_FLOW)/tree_paths.tcl \
                             $(TOP_SDC_FUNC) \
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

# The layout must come from the run that wrote both final databases. chip-gds
# leaves a copy of its stamp beside the GDS, and the GDS is refused unless
# that copy holds the hash of each database. Pointed at the top build, make
# streams it again first.
HANDOFF_GDS_STAMP = $(HANDOFF_TOP)/6_final.gds.sha

$(HANDOFF_STAMPS)/gds.sha: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_TOP_DB) $(HANDOFF_SLICE)/6_final.odb \
                           $(HANDOFF_FLOW)/gds.py stamp-inputs
	$(call content_stamp)

$(HANDOFF_DIR)/uyuni_rfa.gds: $(HANDOFF_STAMPS)/gds.sha
	mkdir -p $(HANDOFF_WORK)
	for database in $(HANDOFF_TOP_DB) $(HANDOFF_SLICE)/6_final.odb; do \
	  if ! grep -qs "^$$(sha256sum < $$database | cut -c1-64)  " $(HANDOFF_GDS_STAMP); then \
	    echo "FAIL  $(HANDOFF_TOP)/6_final.gds was not streamed from $$database"; exit 1; \
	  fi; \
	done
	QT_QPA_PLATFORM=offscreen klayout -b -rd gds=$(abspath $(HANDOFF_TOP))/6_final.gds \
	  -r $(HANDOFF_FLOW)/gds.py > $(HANDOFF_WORK)/gds.log 2>&1 || (cat $(HANDOFF_WORK)/gds.log; exit 1)
	cat $(HANDOFF_WORK)/gds.log
	cp $(HANDOFF_TOP)/6_final.gds $@

handoff-gds: $(HANDOFF_DIR)/uyuni_rfa.gds

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's SDCs count the port budgets from at_mean_arrival, which only the
# sign-off tool provides. Each hand-off SDC names instead the register clock
# pin that the call chose on the final layout with both corners loaded.
.PHONY: handoff-sdc handoff-sdc-selftest

HANDOFF_SDC_WORK    = $(HANDOFF_WORK)/sdc
HANDOFF_SDC_SCRIPTS = $(HANDOFF_FLOW)/sdc.tcl $(HANDOFF_FLOW)/readback.tcl /opt/signoff/sdc.tcl
HANDOFF_TOP_SDCS    = $(addprefix $(HANDOFF_DIR)/,uyuni_rfa.func.sdc uyuni_rfa.shift.sdc)
HANDOFF_SLICE_SDCS  = $(addprefix $(HANDOFF_DIR)/,rfa_slice.func.sdc rfa_slice.shift.sdc)

# The final views of each level, as the hand-off copies them
HANDOFF_uyuni_rfa_DB      = $(HANDOFF_TOP_DB)
HANDOFF_uyuni_rfa_SPEF    = $(HANDOFF_TOP_SPEF)
HANDOFF_uyuni_rfa_NETLIST = $(HANDOFF_TOP)/6_final.v
HANDOFF_uyuni_rfa_slow    = $(HANDOFF_SLOW_LIBS)
HANDOFF_uyuni_rfa_fast    = $(HANDOFF_FAST_LIBS)
HANDOFF_rfa_slice_DB      = $(HANDOFF_SLICE)/6_final.odb
HANDOFF_rfa_slice_SPEF    = $(HANDOFF_SLICE)/6_final.spef
HANDOFF_rfa_slice_NETLIST = $(HANDOFF_SLICE)/6_final.v
HANDOFF_rfa_slice_slow    = $(call asap7_libs,SS) $(ABSTRACT_MACRO_LIBS)
HANDOFF_rfa_slice_fast    = $(call asap7_libs,FF) $(ABSTRACT_MACRO_LIBS)

# $(1) is the SDC, $(2) its level, $(3) the corner and $(4) the log. The
# session reads the netlist, Liberty and SPEF of the hand-off and no more.
handoff_readback = NUM_CORES=$(NUM_CORES) READBACK_SDC=$(abspath $(1)) READBACK_CORNER=$(3) \
                   READBACK_DESIGN=$(2) READBACK_LIBS="$(HANDOFF_$(2)_$(3))" \
                   READBACK_NETLIST=$(abspath $(HANDOFF_$(2)_NETLIST)) READBACK_SPEF=$(abspath $(HANDOFF_$(2)_SPEF)) \
                   READBACK_WORK=$(abspath $(dir $(4))) sta -no_splash -no_init -exit $(HANDOFF_FLOW)/readback.tcl > $(4) 2>&1

# $(1) is the SDC, $(2) its level and $(3) the corner
handoff_sdc_log = $(HANDOFF_SDC_WORK)/$(basename $(1))_$(3).log

define handoff_sdc_readback
	$(call handoff_readback,$(HANDOFF_SDC_WORK)/$(1),$(2),$(3),$(handoff_sdc_log)) \
	  && grep -q ' passed$$' $(handoff_sdc_log) \
	  || (grep -m 20 -e '^FAIL' -e '^Error' $(handoff_sdc_log); exit 1)
	grep '^readback:' $(handoff_sdc_log)
endef

# $(1) is the SDC, $(2) its level and $(3) the flow's SDC. The SDC is written
# in the work folder and copied in only when it reads back at both corners.
define handoff_sdc
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(abspath $(3)) HANDOFF_SDC=$(abspath $(HANDOFF_SDC_WORK)/$(1)) \
	  DESIGN_DB=$(abspath $(HANDOFF_$(2)_DB)) DESIGN_SPEF=$(abspath $(HANDOFF_$(2)_SPEF)) \
	  DESIGN_NETLIST=$(abspath $(HANDOFF_$(2)_NETLIST)) SLOW_LIBS="$(HANDOFF_$(2)_slow)" FAST_LIBS="$(HANDOFF_$(2)_fast)" \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/sdc.tcl > $(HANDOFF_SDC_WORK)/$(basename $(1)).log 2>&1 \
	  || (tail -20 $(HANDOFF_SDC_WORK)/$(basename $(1)).log; exit 1)
	$(call handoff_sdc_readback,$(1),$(2),slow)
	$(call handoff_sdc_readback,$(1),$(2),fast)
	cp $(HANDOFF_SDC_WORK)/$(1) $(HANDOFF_DIR)/$(1)
endef

$(HANDOFF_STAMPS)/sdc_top.sha: $(HANDOFF_uyuni_rfa_DB) $(HANDOFF_uyuni_rfa_SPEF) $(HANDOFF_uyuni_rfa_NETLIST) \
                               $(HANDOFF_ABSTRACT)/rfa_slice_slow.lib $(HANDOFF_ABSTRACT)/rfa_slice_fast.lib \
                               $(TOP_SDC_FUNC) $(HANDOFF_TOP_SHIFT) $(HANDOFF_SDC_SCRIPTS) stamp-inputs
	$(call content_stamp,$(HANDOFF_uyuni_rfa_slow) $(HANDOFF_uyuni_rfa_fast))

$(HANDOFF_TOP_SDCS) &: $(HANDOFF_STAMPS)/sdc_top.sha
	rm -f $(HANDOFF_TOP_SDCS)
	mkdir -p $(HANDOFF_SDC_WORK)
	$(call handoff_sdc,uyuni_rfa.func.sdc,uyuni_rfa,$(TOP_SDC_FUNC))
	$(call handoff_sdc,uyuni_rfa.shift.sdc,uyuni_rfa,$(HANDOFF_TOP_SHIFT))

$(HANDOFF_STAMPS)/sdc_slice.sha: $(HANDOFF_rfa_slice_DB) $(HANDOFF_rfa_slice_SPEF) $(HANDOFF_rfa_slice_NETLIST) \
                                 $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(HANDOFF_SDC_SCRIPTS) stamp-inputs
	$(call content_stamp,$(HANDOFF_rfa_slice_slow) $(HANDOFF_rfa_slice_fast))

$(HANDOFF_SLICE_SDCS) &: $(HANDOFF_STAMPS)/sdc_slice.sha
	rm -f $(HANDOFF_SLICE_SDCS)
	mkdir -p $(HANDOFF_SDC_WORK)
	$(call handoff_sdc,rfa_slice.func.sdc,rfa_slice,$(SLICE_SDC_FUNC))
	$(call handoff_sdc,rfa_slice.shift.sdc,rfa_slice,$(SLICE_SDC_SHIFT))

handoff-sdc: $(HANDOFF_TOP_SDCS) $(HANDOFF_SLICE_SDCS)

# Each broken copy of the slice's functional SDC must fail the read-back
# with its message, and so must a file that is not there
HANDOFF_SDC_SELFTEST = $(HANDOFF_WORK)/sdc_selftest
HANDOFF_SDC_FAULTS   = port:"port 'scan_enable' not found" \
                       output:"has no max output delay" \
                       source:"line 4 sources /opt/signoff/sdc.tcl" \
                       missing:"cannot read"

handoff-sdc-selftest: $(HANDOFF_DIR)/rfa_slice.func.sdc
	rm -rf $(HANDOFF_SDC_SELFTEST)
	mkdir -p $(HANDOFF_SDC_SELFTEST)
	sed 's/\[get_ports scan_en\]/[get_ports scan_enable]/' $< > $(HANDOFF_SDC_SELFTEST)/port.sdc
	sed '/^set_output_delay .* -max .*\$$bus_outputs$$/d' $< > $(HANDOFF_SDC_SELFTEST)/output.sdc
	sed '3a source /opt/signoff/sdc.tcl' $< > $(HANDOFF_SDC_SELFTEST)/source.sdc
	for fault in port output source; do \
	  if cmp -s $< $(HANDOFF_SDC_SELFTEST)/$$fault.sdc; then echo "fault $$fault left the SDC as it was"; exit 1; fi; \
	done
	for entry in $(HANDOFF_SDC_FAULTS); do \
	  fault=$${entry%%:*}; message=$${entry#*:}; log=$(HANDOFF_SDC_SELFTEST)/$$fault.log; \
	  if $(call handoff_readback,$(HANDOFF_SDC_SELFTEST)/$$fault.sdc,rfa_slice,slow,$(HANDOFF_SDC_SELFTEST)/$$fault.log); then \
	    echo "fault $$fault passed the read-back"; exit 1; \
	  fi; \
	  grep -q "^FAIL .*$$message" $$log || { echo "fault $$fault: no '$$message'"; tail -5 $$log; exit 1; }; \
	  echo "fault $$fault: $$(grep -m 1 "^FAIL .*$$message" $$log)"; \
	done

# ----------------------------------------------------------------------------
# Collected views
# ----------------------------------------------------------------------------

# One extraction serves both corners, because ASAP7 has one set of
# extraction rules, so each level has one SPEF
HANDOFF_COPIES = uyuni_rfa.v:$(HANDOFF_TOP)/6_final.v \
                 uyuni_rfa.spef:$(HANDOFF_TOP_SPEF) \
                 rfa_slice.lef:$(HANDOFF_ABSTRACT)/rfa_slice.lef \
                 rfa_slice_slow.lib:$(HANDOFF_ABSTRACT)/rfa_slice_slow.lib \
                 rfa_slice_fast.lib:$(HANDOFF_ABSTRACT)/rfa_slice_fast.lib \
                 rfa_slice.v:$(HANDOFF_SLICE)/6_final.v \
                 rfa_slice.spef:$(HANDOFF_SLICE)/6_final.spef

HANDOFF_VIEWS = uyuni_rfa.gds $(notdir $(HANDOFF_TOP_VIEWS)) pins.csv $(notdir $(HANDOFF_STATION_VIEWS)) \
                $(notdir $(HANDOFF_TOP_SDCS) $(HANDOFF_SLICE_SDCS)) \
                $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst :, ,$(copy))))

# Every view is checked at the end, so a view that a step left empty or
# never wrote stops the target
handoff: handoff-gds handoff-views handoff-pins handoff-stations handoff-sdc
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
