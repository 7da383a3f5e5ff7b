# ============================================================================
# masks.mk : GDS layers changed by release 2.2
# ============================================================================

ECO22_BUILD    ?= $(BUILD)/uyuni_rfa_2_2
MASKS_REPORT   := $(ECO22_BUILD)/reports/masks.txt
MASKS_SELFTEST := $(ECO22_BUILD)/masks_selftest
GDS_LAYERS     := $(PYTHON) scripts/gds_layers.py --top uyuni_rfa --allow metal

.PHONY: eco22-check-masks eco22-check-masks-selftest

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

# Release 2.2 may change metal and via layers only. The layers that differ
# from release 2.1 are the masks to order.
eco22-check-masks:
	@mkdir -p $(dir $(MASKS_REPORT))
	rm -f $(MASKS_REPORT)
	$(GDS_LAYERS) $(ECO_BUILD)/6_final.gds $(ECO22_BUILD)/6_final.gds --report $(MASKS_REPORT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Release 2.1 placed new cells on release 1.2, so base layers differ
eco22-check-masks-selftest:
	rm -rf $(MASKS_SELFTEST)
	mkdir -p $(MASKS_SELFTEST)
	! $(GDS_LAYERS) $(TOP_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds > $(MASKS_SELFTEST)/release_1_2.log 2>&1
	grep -q "^FAIL  base layers differ: " $(MASKS_SELFTEST)/release_1_2.log
	grep -Eq " base +(differs|only in)" $(MASKS_SELFTEST)/release_1_2.log
	! $(GDS_LAYERS) $(ECO_BUILD)/6_final.gds $(MASKS_SELFTEST)/missing/6_final.gds > $(MASKS_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  cannot read .*missing/6_final.gds" $(MASKS_SELFTEST)/missing.log
	@echo "gds_layers.py failed on release 1.2 against 2.1 and on a missing GDS"
