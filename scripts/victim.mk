# ============================================================================
# victim.mk : victim choice of the slices at the top's ports
# ============================================================================

BUILD           ?= build
VICTIM_BUILD    := $(BUILD)/checks/victim
VICTIM_SELFTEST := $(BUILD)/checks/victim_selftest

.PHONY: check-victim check-victim-selftest

# The sign-off runs the same bench as an extra bench of the top
check-victim:
	bash scripts/run_own_bench.sh victim rtl $(VICTIM_BUILD)

# A copy of the RTL that takes the way of any tag write to the compared set
# as the last way chosen must fail on a line read, and a missing RTL folder
# must stop the run
check-victim-selftest:
	rm -rf $(VICTIM_SELFTEST)
	mkdir -p $(VICTIM_SELFTEST)
	cp -r rtl $(VICTIM_SELFTEST)/rtl
	patch -s -d $(VICTIM_SELFTEST) -p1 < tests/cases/last_way_any_update.patch
	! bash scripts/run_own_bench.sh victim $(VICTIM_SELFTEST)/rtl $(VICTIM_SELFTEST)/any_update \
	  > $(VICTIM_SELFTEST)/any_update.log 2>&1
	grep -q "^BENCH FAIL: access [0-9]*, slice [0-3] set [0-9]*, line .*: predicted a .*, seen .*read" $(VICTIM_SELFTEST)/any_update.log
	! bash scripts/run_own_bench.sh victim $(VICTIM_SELFTEST)/missing $(VICTIM_SELFTEST)/missing_run \
	  > $(VICTIM_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no RTL at" $(VICTIM_SELFTEST)/missing.log
	@echo "the victim choice bench failed on the RTL that takes any tag write's way as the last chosen and on a missing RTL folder"
