# ============================================================================
# checks.mk : reset, threshold voltage and utilization checks
# ============================================================================

BUILD          ?= build
CHECKS_BUILD   := $(BUILD)/checks
CHECK_SLICE_DB ?= $(BUILD)/rfa_slice/4_place.odb
CHECK_TOP_DB   ?= $(BUILD)/uyuni_rfa/4_place.odb

.PHONY: check-fourstate check-slvt-slice check-slvt-top check-utilization-slice
.PHONY: checks-selftest check-fourstate-selftest check-slvt-selftest check-utilization-selftest

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-fourstate:
	bash scripts/run_fourstate.sh rtl $(CHECKS_BUILD)/fourstate

check-slvt-slice: $(CHECK_SLICE_DB)
	CHECK_DB=$< openroad -no_init -exit scripts/slvt_share.tcl

check-slvt-top: $(CHECK_TOP_DB)
	CHECK_DB=$< openroad -no_init -exit scripts/slvt_share.tcl

check-utilization-slice: $(CHECK_SLICE_DB)
	CHECK_DB=$< openroad -no_init -exit scripts/utilization.tcl

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

checks-selftest: check-fourstate-selftest check-slvt-selftest check-utilization-selftest

# The core clear state loses its reset in a copy of the RTL, so pu_req_ready
# stays unknown. Sources that Icarus cannot read must fail as well.
FOURSTATE_MUTANT := $(CHECKS_BUILD)/fourstate_mutant

check-fourstate-selftest:
	rm -rf $(FOURSTATE_MUTANT)
	mkdir -p $(FOURSTATE_MUTANT)
	cp -r rtl $(FOURSTATE_MUTANT)/rtl
	sed -i '/state  *<= CLEAR;/d' $(FOURSTATE_MUTANT)/rtl/top/rfa_clear_core.sv
	if cmp -s rtl/top/rfa_clear_core.sv $(FOURSTATE_MUTANT)/rtl/top/rfa_clear_core.sv; then \
	  echo "rfa_clear_core has no state reset to remove"; exit 1; \
	fi
	! bash scripts/run_fourstate.sh $(FOURSTATE_MUTANT)/rtl $(FOURSTATE_MUTANT)/run > $(FOURSTATE_MUTANT)/check.log 2>&1
	grep -q "^unknown pu_req_ready" $(FOURSTATE_MUTANT)/check.log
	! bash scripts/run_fourstate.sh $(FOURSTATE_MUTANT)/missing $(FOURSTATE_MUTANT)/missing_run > $(FOURSTATE_MUTANT)/missing.log 2>&1
	grep -q "^FAIL: Icarus could not compile" $(FOURSTATE_MUTANT)/missing.log
	@echo "fourstate_reset failed on the mutant and on missing sources"

# A copy of the placed slice with every cell swapped to SLVT must fail
SLVT_SELFTEST := $(CHECKS_BUILD)/slvt_selftest

check-slvt-selftest: $(CHECK_SLICE_DB)
	rm -rf $(SLVT_SELFTEST)
	mkdir -p $(SLVT_SELFTEST)
	CHECK_DB=$< SWAPPED_DB=$(SLVT_SELFTEST)/swapped.odb \
	  openroad -no_init -exit tests/cases/slvt_swap.tcl > $(SLVT_SELFTEST)/swap.log 2>&1
	! CHECK_DB=$(SLVT_SELFTEST)/swapped.odb \
	  openroad -no_init -exit scripts/slvt_share.tcl > $(SLVT_SELFTEST)/swapped.log 2>&1
	grep -q "^FAIL  SLVT share" $(SLVT_SELFTEST)/swapped.log
	! CHECK_DB=$(SLVT_SELFTEST)/missing.odb \
	  openroad -no_init -exit scripts/slvt_share.tcl > $(SLVT_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  no database" $(SLVT_SELFTEST)/missing.log
	@echo "slvt_share failed on the SLVT copy and on a missing database"

UTILIZATION_SELFTEST := $(CHECKS_BUILD)/utilization_selftest

check-utilization-selftest:
	rm -rf $(UTILIZATION_SELFTEST)
	mkdir -p $(UTILIZATION_SELFTEST)
	! CHECK_DB=$(UTILIZATION_SELFTEST)/missing.odb \
	  openroad -no_init -exit scripts/utilization.tcl > $(UTILIZATION_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  no database" $(UTILIZATION_SELFTEST)/missing.log
	@echo "utilization failed on a missing database"
