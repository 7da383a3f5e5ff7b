# ============================================================================
# rules.mk : hand-off views of the final block
# ============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_FLOW := flow/handoff
TOP_FINAL    := $(BUILD)/uyuni_rfa

HANDOFF_ENV = NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
              HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
              TOP_DB=$(abspath $(TOP_FINAL)/6_final.odb) \
              TOP_SPEF=$(abspath $(TOP_FINAL)/6_final.spef) \
              TOP_SDC=$(abspath $(TOP_SDC_FUNC))

.PHONY: handoff

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With both loaded, the fast
# view took the slow clock-to-output and hid hold misses at the chip.
$(HANDOFF_DIR)/uyuni_rfa.lef $(HANDOFF_DIR)/uyuni_rfa_slow.lib $(HANDOFF_DIR)/uyuni_rfa_fast.lib &: \
    $(TOP_FINAL)/6_final.odb $(HANDOFF_FLOW)/views.tcl $(TOP_SDC_FUNC)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) VIEW_CORNER=slow TOP_LIBS="$(TOP_SLOW_LIBS)" \
	  openroad -no_splash -no_init -exit $(HANDOFF_FLOW)/views.tcl > $(HANDOFF_DIR)/views_slow.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_slow.log; exit 1)
	$(HANDOFF_ENV) VIEW_CORNER=fast TOP_LIBS="$(TOP_FAST_LIBS)" \
	  openroad -no_splash -no_init -exit $(HANDOFF_FLOW)/views.tcl > $(HANDOFF_DIR)/views_fast.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/views_fast.log; exit 1)

$(HANDOFF_DIR)/pins.csv: $(TOP_FINAL)/6_final.odb $(HANDOFF_FLOW)/pins.tcl
	mkdir -p $(HANDOFF_DIR)
	TOP_DB=$< PIN_TABLE=$@ openroad -no_splash -no_init -exit $(HANDOFF_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Collected views
# ----------------------------------------------------------------------------

handoff: $(HANDOFF_DIR)/uyuni_rfa.lef $(HANDOFF_DIR)/pins.csv $(TOP_FINAL)/6_final.gds \
         $(BUILD)/rfa_slice/6_final.odb $(ABSTRACT_LEF)
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF_DIR)/uyuni_rfa.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF_DIR)/uyuni_rfa.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF_DIR)/uyuni_rfa.spef
	cp $(BUILD)/rfa_slice/6_final.v $(HANDOFF_DIR)/rfa_slice.v
	cp $(BUILD)/rfa_slice/6_final.spef $(HANDOFF_DIR)/rfa_slice.spef
	cp $(TOP_SDC_FUNC) $(HANDOFF_DIR)/uyuni_rfa.func.sdc
	cp flow/constraints/uyuni_rfa.shift.sdc $(HANDOFF_DIR)/uyuni_rfa.shift.sdc
	cp $(ABSTRACT_LEF) $(ABSTRACT_SLOW_LIB) $(ABSTRACT_FAST_LIB) $(HANDOFF_DIR)/
	@echo "hand-off views in $(HANDOFF_DIR)"
