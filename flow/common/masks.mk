# ============================================================================
# masks.mk : GDS layers changed by a metal-only ECO
# ============================================================================

# A metal-only ECO may change metal and via layers only. The layers of its
# GDS (MASKS_NEW) that differ from the released one (MASKS_BASE) are the
# masks to order. Both must be named.
MASKS_BASE     ?=
MASKS_NEW      ?=
MASKS_REPORT   ?= $(BUILD)/checks/masks/masks.txt
MASKS_SELFTEST := $(BUILD)/checks/masks_selftest
GDS_LAYERS     := $(PYTHON) scripts/gds_layers.py --top uyuni_rfa --allow metal

.PHONY: check-masks check-masks-selftest

# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

check-masks:
	@test -n "$(MASKS_BASE)" -a -n "$(MASKS_NEW)" || { echo "FAIL  name MASKS_BASE and MASKS_NEW"; exit 1; }
	@mkdir -p $(dir $(MASKS_REPORT))
	rm -f $(MASKS_REPORT)
	$(GDS_LAYERS) $(MASKS_BASE) $(MASKS_NEW) --report $(MASKS_REPORT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A copy of the top's GDS with one cell instance moved by one site must fail
# on its base layers, and a missing file must fail
check-masks-selftest: $(TOP_BUILD)/6_final.gds
	rm -rf $(MASKS_SELFTEST)
	mkdir -p $(MASKS_SELFTEST)
	$(PYTHON) tests/cases/gds_move_cell.py $< $(MASKS_SELFTEST)/moved.gds > $(MASKS_SELFTEST)/move.log 2>&1
	! $(GDS_LAYERS) $< $(MASKS_SELFTEST)/moved.gds > $(MASKS_SELFTEST)/moved.log 2>&1
	grep -q "^FAIL  base layers differ: " $(MASKS_SELFTEST)/moved.log
	! $(GDS_LAYERS) $< $(MASKS_SELFTEST)/missing/6_final.gds > $(MASKS_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  cannot read .*missing/6_final.gds" $(MASKS_SELFTEST)/missing.log
	@echo "gds_layers.py failed on a copy with one cell moved and on a missing GDS"
