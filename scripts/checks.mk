# ============================================================================
# checks.mk : the project's own checks of both levels
# ============================================================================

BUILD          ?= build
CHECKS_BUILD   := $(BUILD)/checks
CHECK_SLICE_DB ?= $(BUILD)/rfa_slice/4_place.odb
CHECK_TOP_DB   ?= $(BUILD)/uyuni_rfa/4_place.odb

SLICE_NETLIST  ?= $(BUILD)/rfa_slice/6_final.v
SLICE_CHAINS   ?= $(BUILD)/rfa_slice/reports/scan_chains.txt
TOP_NETLIST    ?= $(BUILD)/uyuni_rfa/6_final.v
TOP_CHAINS     ?= $(BUILD)/uyuni_rfa/reports/scan_chains.txt

.PHONY: check-fourstate check-slvt-slice check-slvt-top check-utilization-slice
.PHONY: check-scan-slice check-scan-top
.PHONY: checks-selftest check-fourstate-selftest check-slvt-selftest check-utilization-selftest
.PHONY: check-scan-selftest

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

check-scan-slice:
	bash scripts/run_scan_shift.sh $(CHECKS_BUILD)/scan_slice $(SLICE_NETLIST) $(SLICE_CHAINS)

check-scan-top:
	bash scripts/run_scan_shift.sh $(CHECKS_BUILD)/scan_top $(TOP_NETLIST) $(TOP_CHAINS) $(SLICE_NETLIST) $(SLICE_CHAINS)

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

checks-selftest: check-fourstate-selftest check-slvt-selftest check-utilization-selftest \
                 check-scan-selftest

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

# A slice netlist with one scan input left open, and a chain report that
# claims one flop more than chain 0 has, must both fail
SCAN_SELFTEST := $(CHECKS_BUILD)/scan_selftest

check-scan-selftest:
	rm -rf $(SCAN_SELFTEST)
	bash tests/cases/break_scan_link.sh $(SLICE_NETLIST) $(SLICE_CHAINS) 0 400 $(SCAN_SELFTEST)/open/6_final.v
	! bash scripts/run_scan_shift.sh $(SCAN_SELFTEST)/open $(SCAN_SELFTEST)/open/6_final.v $(SLICE_CHAINS) \
	  > $(SCAN_SELFTEST)/open.log 2>&1
	grep -q "^FAIL: chain [0-9]* is broken" $(SCAN_SELFTEST)/open.log
	awk '{ print } $$1 == "0" { last = $$2 } END { print 0, last + 1, "added_flop" }' $(SLICE_CHAINS) \
	  > $(SCAN_SELFTEST)/longer_chains.txt
	! bash scripts/run_scan_shift.sh $(SCAN_SELFTEST)/longer $(SLICE_NETLIST) $(SCAN_SELFTEST)/longer_chains.txt \
	  > $(SCAN_SELFTEST)/longer.log 2>&1
	grep -q "^FAIL: chain 0 shifts through [0-9]* flops, expected" $(SCAN_SELFTEST)/longer.log
	! bash scripts/run_scan_shift.sh $(SCAN_SELFTEST)/missing $(SCAN_SELFTEST)/missing.v $(SLICE_CHAINS) \
	  > $(SCAN_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no netlist" $(SCAN_SELFTEST)/missing.log
	@echo "scan_shift failed on an open scan input, a chain one flop short and a missing netlist"
