# ============================================================================
# bench.mk : release 2.2 bench against changed copies of the RTL
# ============================================================================

ECO22_BENCH_BUILD ?= $(BUILD)/eco_2_2/bench_selftest
ECO22_BENCH       := bash scripts/run_eco22_bench.sh
ECO22_BENCH_RUN   := "+test=burst_length +seed=13"
ECO22_ROB         := rtl/top/rfa_rob.sv
ECO22_BAD_COPIES  := rel21 short_only long_only wrong_bit error_kept

.PHONY: eco22-bench-selftest

# The bench of release 2.2 must pass on its own copy and fail on the RTL of
# release 2.1 and on four copies of rfa_rob that each lose part of the
# change. A bad copy passes the self-test only when its run reached the
# burst case and failed a check there, not when the bench could not run.
eco22-bench-selftest: $(ECO22_SRC)/.applied
	@test -f $(ECO_DIR)/bench_2_2.patch || { echo "$(ECO_DIR)/bench_2_2.patch is missing"; exit 1; }
	rm -rf $(ECO22_BENCH_BUILD)
	mkdir -p $(ECO22_BENCH_BUILD)/rel21/scripts

# Release 2.1 RTL with the bench and model of release 2.2
	cp -r rtl tb model $(ECO22_BENCH_BUILD)/rel21/
	cp scripts/fourstate_reset.sv $(ECO22_BENCH_BUILD)/rel21/scripts/
	for p in $(ECO_PATCHES) $(ECO_DIR)/bench_2_2.patch; do \
	  patch -d $(ECO22_BENCH_BUILD)/rel21 -p1 --forward --no-backup-if-mismatch -s < $$p || { echo "$$p does not apply"; exit 1; }; \
	done

# Changed copies of release 2.2
	for copy in short_only long_only wrong_bit error_kept; do cp -r $(ECO22_SRC) $(ECO22_BENCH_BUILD)/$$copy; done
	sed -i 's/(write_failed || beat_error || fourth_beat)/(write_failed || beat_error)/' \
	  $(ECO22_BENCH_BUILD)/short_only/$(ECO22_ROB)
	sed -i 's/<= write_failed || beat_error || !fourth_beat;/<= write_failed || beat_error;/' \
	  $(ECO22_BENCH_BUILD)/long_only/$(ECO22_ROB)
	sed -i "s/assign fourth_beat = write_beat == 2'd3;/assign fourth_beat = write_beat[0];/" \
	  $(ECO22_BENCH_BUILD)/wrong_bit/$(ECO22_ROB)
	sed -i 's/<= write_failed || beat_error || !fourth_beat;/<= beat_error || !fourth_beat;/' \
	  $(ECO22_BENCH_BUILD)/error_kept/$(ECO22_ROB)
	for copy in short_only long_only wrong_bit error_kept; do \
	  if cmp -s $(ECO22_SRC)/$(ECO22_ROB) $(ECO22_BENCH_BUILD)/$$copy/$(ECO22_ROB); then \
	    echo "rfa_rob has no term to change for the $$copy copy"; exit 1; \
	  fi; \
	done

# Release 2.2 first, so that a broken bench stops here
	$(ECO22_BENCH) $(ECO22_SRC) $(ECO22_BENCH_BUILD)/run_rel22 $(ECO22_BENCH_RUN)
	for copy in $(ECO22_BAD_COPIES); do \
	  $(ECO22_BENCH) $(ECO22_BENCH_BUILD)/$$copy $(ECO22_BENCH_BUILD)/run_$$copy $(ECO22_BENCH_RUN) \
	    > $(ECO22_BENCH_BUILD)/$$copy.log 2>&1; \
	  status=$$?; \
	  echo "$$copy: $$(tail -n 1 $(ECO22_BENCH_BUILD)/$$copy.log)"; \
	  if [ $$status -ne 1 ]; then echo "the $$copy copy did not fail a check of the bench"; exit 1; fi; \
	  grep -q "bursts of the wrong length" $(ECO22_BENCH_BUILD)/run_$$copy/run.*.log \
	    || { echo "the $$copy copy failed before the burst case"; exit 1; }; \
	done

# A copy without sources must fail as not run
	! $(ECO22_BENCH) $(ECO22_BENCH_BUILD)/missing $(ECO22_BENCH_BUILD)/run_missing $(ECO22_BENCH_RUN) \
	  > $(ECO22_BENCH_BUILD)/missing.log 2>&1
	grep -q "^FAIL: Verilator could not build" $(ECO22_BENCH_BUILD)/missing.log
	@echo "the release 2.2 bench passed on its RTL and failed on release 2.1 and on the four changed copies"
