# ============================================================================
# reset_ports.mk : request and row ports in a core reset
# ============================================================================

BUILD                ?= build
RESET_PORTS_BUILD    := $(BUILD)/checks/reset_ports
RESET_PORTS_SELFTEST := $(BUILD)/checks/reset_ports_selftest

.PHONY: check-reset-ports check-reset-ports-selftest

# The sign-off runs the same bench as an extra bench of the top
check-reset-ports:
	bash scripts/run_own_bench.sh reset_ports rtl $(RESET_PORTS_BUILD)

# A copy of the RTL without the reset gates must fail on both outputs, and
# a missing RTL folder must stop the run
check-reset-ports-selftest:
	rm -rf $(RESET_PORTS_SELFTEST)
	mkdir -p $(RESET_PORTS_SELFTEST)
	cp -r rtl $(RESET_PORTS_SELFTEST)/rtl
	patch -s -d $(RESET_PORTS_SELFTEST) -p1 < tests/cases/ungated_reset_ports.patch
	! bash scripts/run_own_bench.sh reset_ports $(RESET_PORTS_SELFTEST)/rtl $(RESET_PORTS_SELFTEST)/ungated \
	  > $(RESET_PORTS_SELFTEST)/ungated.log 2>&1
	grep -q "^BENCH FAIL: pu_req_ready is 1 .* after core_rst_n fell" $(RESET_PORTS_SELFTEST)/ungated.log
	grep -q "^BENCH FAIL: pu_row_valid is 1 .* after core_rst_n fell" $(RESET_PORTS_SELFTEST)/ungated.log
	! bash scripts/run_own_bench.sh reset_ports $(RESET_PORTS_SELFTEST)/missing $(RESET_PORTS_SELFTEST)/missing_run \
	  > $(RESET_PORTS_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no RTL at" $(RESET_PORTS_SELFTEST)/missing.log
	@echo "the reset ports bench failed on the RTL without its reset gates and on a missing RTL folder"
