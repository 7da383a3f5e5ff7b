# ============================================================================
# checks.mk : the project's own checks of both levels
# ============================================================================

BUILD          ?= build
NUM_CORES      ?= 4
PYTHON         ?= python3
CHECKS_BUILD   := $(BUILD)/checks
CHECK_SLICE_DB ?= $(BUILD)/rfa_slice/4_place.odb
CHECK_TOP_DB   ?= $(BUILD)/uyuni_rfa/4_place.odb

SLICE_NETLIST  ?= $(BUILD)/rfa_slice/6_final.v
SLICE_CHAINS   ?= $(BUILD)/rfa_slice/reports/scan_chains.txt
TOP_NETLIST    ?= $(BUILD)/uyuni_rfa/6_final.v
TOP_CHAINS     ?= $(BUILD)/uyuni_rfa/reports/scan_chains.txt
SLICE_SCAN_EXCEPTIONS ?= flow/rfa_slice/scan_exceptions.txt
TOP_SCAN_EXCEPTIONS   ?= flow/uyuni_rfa/scan_exceptions.txt
SLICE_SPEF     ?= $(BUILD)/rfa_slice/6_final.spef
TOP_SPEF       ?= $(BUILD)/uyuni_rfa/6_final.spef
SLICE_SIGNOFF  ?= $(BUILD)/signoff/rfa_slice
TOP_SIGNOFF    ?= $(BUILD)/signoff/uyuni_rfa
BUDGET_DB      ?= $(CHECK_TOP_DB)
BUDGET_VIEW    ?= $(BUILD)/rfa_slice/abstract/rfa_slice_slow.lib
BUDGET_SPEF    ?=

.PHONY: check-fourstate check-slvt-slice check-slvt-top check-utilization-slice
.PHONY: check-scan-slice check-scan-top check-flat check-skew check-clock-slew check-ir-sum check-channels check-budgets
.PHONY: check-scan-count-slice check-scan-count-top
.PHONY: checks-selftest checks-selftest-layout check-fourstate-selftest check-slvt-selftest check-utilization-selftest
.PHONY: check-scan-selftest check-scan-count-selftest check-flat-selftest check-skew-selftest check-clock-slew-selftest check-ir-sum-selftest
.PHONY: check-channels-selftest check-budgets-selftest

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
	bash scripts/run_scan_shift.sh $(CHECKS_BUILD)/scan_slice $(SLICE_NETLIST) $(SLICE_CHAINS) $(SLICE_SCAN_EXCEPTIONS)

check-scan-top:
	bash scripts/run_scan_shift.sh $(CHECKS_BUILD)/scan_top $(TOP_NETLIST) $(TOP_CHAINS) $(TOP_SCAN_EXCEPTIONS) \
	  $(SLICE_NETLIST) $(SLICE_CHAINS)

# The flop count alone, without the shift
check-scan-count-slice:
	bash scripts/run_scan_shift.sh --count-only $(CHECKS_BUILD)/scan_count_slice $(SLICE_NETLIST) $(SLICE_CHAINS) \
	  $(SLICE_SCAN_EXCEPTIONS)

check-scan-count-top:
	bash scripts/run_scan_shift.sh --count-only $(CHECKS_BUILD)/scan_count_top $(TOP_NETLIST) $(TOP_CHAINS) \
	  $(TOP_SCAN_EXCEPTIONS) $(SLICE_NETLIST) $(SLICE_CHAINS)

FLAT_BUILD      := $(CHECKS_BUILD)/flat
FLAT_STA         = sta -threads $(NUM_CORES) -no_init -no_splash -exit scripts/flat_timing.tcl
FLAT_TOP_INPUTS  = FLAT_NETLIST=$(TOP_NETLIST) FLAT_SPEF=$(TOP_SPEF) FLAT_TOP=uyuni_rfa \
                   SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(SLICE_SPEF)

# Each mode and corner is a session of its own, and a session that cannot
# run stops the rest
check-flat:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(FLAT_BUILD)/timing_$${mode}_$$corner.log; \
	  $(FLAT_TOP_INPUTS) FLAT_SDC=flow/constraints/uyuni_rfa.$$mode.sdc FLAT_CORNER=$$corner FLAT_REPORT=timing \
	    $(FLAT_STA) > $$log 2>&1 || failed=1; \
	  grep -v '^Warning' $$log; \
	  grep -q 'read flat' $$log || exit 1; \
	done; exit $$failed

check-skew:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; for corner in slow fast; do \
	  log=$(FLAT_BUILD)/skew_$$corner.log; \
	  $(FLAT_TOP_INPUTS) FLAT_SDC=flow/constraints/uyuni_rfa.func.sdc FLAT_CORNER=$$corner FLAT_REPORT=skew \
	    $(FLAT_STA) > $$log 2>&1 || failed=1; \
	  grep -v '^Warning' $$log; \
	  grep -q 'read flat' $$log || exit 1; \
	done; exit $$failed

# Clock slew at every pin of both levels' trees, judged at TT in each mode
check-clock-slew:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; for mode in func shift; do \
	  log=$(FLAT_BUILD)/clock_slew_$$mode.log; \
	  $(FLAT_TOP_INPUTS) FLAT_SDC=flow/constraints/uyuni_rfa.$$mode.sdc FLAT_CORNER=typical FLAT_REPORT=clock_slew \
	    $(FLAT_STA) > $$log 2>&1 || failed=1; \
	  grep -v '^Warning' $$log; \
	  grep -q 'read flat' $$log || exit 1; \
	done; exit $$failed

check-ir-sum:
	$(PYTHON) scripts/ir_sum.py $(SLICE_SIGNOFF) $(TOP_SIGNOFF)

check-channels:
	CHECK_DB=$(CHECK_TOP_DB) openroad -no_init -exit scripts/channels.tcl

# The slice view must be the one the top database was built with. For the
# routed top, set BUDGET_DB, BUDGET_SPEF and BUDGET_VIEW.
BUDGETS = SLICE_LIB=$(BUDGET_VIEW) TOP_SPEF=$(BUDGET_SPEF) NUM_CORES=$(NUM_CORES) \
          TOP_SDC=flow/constraints/uyuni_rfa.func.sdc

check-budgets:
	CHECK_DB=$(BUDGET_DB) SLICE_SDC=flow/constraints/rfa_slice.func.sdc $(BUDGETS) \
	  openroad -no_init -exit scripts/port_budgets.tcl

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

# The first set runs in CI on the placed slice. The second needs the final
# slice and the top's database, and runs with the sign-off.
checks-selftest: check-fourstate-selftest check-slvt-selftest check-utilization-selftest \
                 check-ir-sum-selftest

checks-selftest-layout: check-scan-selftest check-scan-count-selftest check-flat-selftest \
                        check-skew-selftest check-clock-slew-selftest check-channels-selftest check-budgets-selftest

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
	  $(SLICE_SCAN_EXCEPTIONS) > $(SCAN_SELFTEST)/open.log 2>&1
	grep -q "^FAIL: chain [0-9]* is broken" $(SCAN_SELFTEST)/open.log
	awk '{ print } $$1 == "0" { last = $$2 } END { print 0, last + 1, "added_flop" }' $(SLICE_CHAINS) \
	  > $(SCAN_SELFTEST)/longer_chains.txt
	! bash scripts/run_scan_shift.sh $(SCAN_SELFTEST)/longer $(SLICE_NETLIST) $(SCAN_SELFTEST)/longer_chains.txt \
	  $(SLICE_SCAN_EXCEPTIONS) > $(SCAN_SELFTEST)/longer.log 2>&1
	grep -q "^FAIL: chain 0 shifts through [0-9]* flops, expected" $(SCAN_SELFTEST)/longer.log
	! bash scripts/run_scan_shift.sh $(SCAN_SELFTEST)/missing $(SCAN_SELFTEST)/missing.v $(SLICE_CHAINS) \
	  $(SLICE_SCAN_EXCEPTIONS) > $(SCAN_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no netlist" $(SCAN_SELFTEST)/missing.log
	@echo "scan_shift failed on an open scan input, a report one flop long and a missing netlist"

# The slice chain report loses the flop at chain 1 position 100, the rest of
# chain 1 moving up one place, and the count must name that flop alone. The
# same report with a glob over the flop must pass. An exception that matches
# no flop, a master in no library and a missing exception list must fail.
SCAN_COUNT_SELFTEST := $(CHECKS_BUILD)/scan_count_selftest
SCAN_COUNT           = bash scripts/run_scan_shift.sh --count-only

check-scan-count-selftest:
	rm -rf $(SCAN_COUNT_SELFTEST)
	mkdir -p $(SCAN_COUNT_SELFTEST)
	awk '$$1 == 1 && $$2 == 100 { print $$3 }' $(SLICE_CHAINS) > $(SCAN_COUNT_SELFTEST)/dropped.txt
	test -s $(SCAN_COUNT_SELFTEST)/dropped.txt
	awk '$$1 == 1 && $$2 == 100 { next } $$1 == 1 && $$2 > 100 { $$2 = $$2 - 1 } { print }' $(SLICE_CHAINS) \
	  > $(SCAN_COUNT_SELFTEST)/dropped_chains.txt
	@echo "dropped $$(cat $(SCAN_COUNT_SELFTEST)/dropped.txt) from chain 1 position 100 of $(SLICE_CHAINS)"
	! $(SCAN_COUNT) $(SCAN_COUNT_SELFTEST)/dropped $(SLICE_NETLIST) $(SCAN_COUNT_SELFTEST)/dropped_chains.txt \
	  $(SLICE_SCAN_EXCEPTIONS) > $(SCAN_COUNT_SELFTEST)/dropped.log 2>&1
	grep -F "FAIL: flop $$(cat $(SCAN_COUNT_SELFTEST)/dropped.txt) (" $(SCAN_COUNT_SELFTEST)/dropped.log
	test "$$(grep -c '^FAIL: flop .* is on no chain' $(SCAN_COUNT_SELFTEST)/dropped.log)" -eq 1
	cp $(SLICE_SCAN_EXCEPTIONS) $(SCAN_COUNT_SELFTEST)/glob_exceptions.txt
	awk '{ print "?" substr($$0, 2, length($$0) - 4) "*", "selftest glob over the dropped flop" }' \
	  $(SCAN_COUNT_SELFTEST)/dropped.txt >> $(SCAN_COUNT_SELFTEST)/glob_exceptions.txt
	@echo "listed the dropped flop as $$(tail -n 1 $(SCAN_COUNT_SELFTEST)/glob_exceptions.txt | cut -d' ' -f1)"
	$(SCAN_COUNT) $(SCAN_COUNT_SELFTEST)/glob $(SLICE_NETLIST) $(SCAN_COUNT_SELFTEST)/dropped_chains.txt \
	  $(SCAN_COUNT_SELFTEST)/glob_exceptions.txt > $(SCAN_COUNT_SELFTEST)/glob.log 2>&1
	grep -F "excepted    $$(cat $(SCAN_COUNT_SELFTEST)/dropped.txt) (" $(SCAN_COUNT_SELFTEST)/glob.log
	cp $(SLICE_SCAN_EXCEPTIONS) $(SCAN_COUNT_SELFTEST)/stale_exceptions.txt
	echo "u_no_such_unit/*  selftest entry that matches no flop" >> $(SCAN_COUNT_SELFTEST)/stale_exceptions.txt
	! $(SCAN_COUNT) $(SCAN_COUNT_SELFTEST)/stale $(SLICE_NETLIST) $(SLICE_CHAINS) \
	  $(SCAN_COUNT_SELFTEST)/stale_exceptions.txt > $(SCAN_COUNT_SELFTEST)/stale.log 2>&1
	grep -F "FAIL: exception u_no_such_unit/* matches no flop" $(SCAN_COUNT_SELFTEST)/stale.log
	awk '!done && $$1 ~ /^INVx1_ASAP7_75t_/ { sub(/INVx1_/, "SELFTESTx1_"); done = 1 } { print }' $(SLICE_NETLIST) \
	  > $(SCAN_COUNT_SELFTEST)/unknown.v
	! $(SCAN_COUNT) $(SCAN_COUNT_SELFTEST)/unknown $(SCAN_COUNT_SELFTEST)/unknown.v $(SLICE_CHAINS) \
	  $(SLICE_SCAN_EXCEPTIONS) > $(SCAN_COUNT_SELFTEST)/unknown.log 2>&1
	grep "^FAIL: master SELFTESTx1_ASAP7_75t_[A-Z]* (1 instances) is in no Liberty or LEF file" \
	  $(SCAN_COUNT_SELFTEST)/unknown.log
	! $(SCAN_COUNT) $(SCAN_COUNT_SELFTEST)/missing $(SLICE_NETLIST) $(SLICE_CHAINS) \
	  $(SCAN_COUNT_SELFTEST)/missing_exceptions.txt > $(SCAN_COUNT_SELFTEST)/missing.log 2>&1
	grep -F "FAIL: no exception list at $(SCAN_COUNT_SELFTEST)/missing_exceptions.txt" $(SCAN_COUNT_SELFTEST)/missing.log
	@echo "flop count failed on a dropped chain entry, a stale exception, an unknown master and a missing exception list, and passed the dropped flop under a glob"

# The slice read alone stands in for the top. A period of 850 ps must fail
# setup, a missing top netlist must stop the run, and a clock leaf buffer
# made 150 ps slower must break the skew budgets.
FLAT_SELFTEST     := $(CHECKS_BUILD)/flat_selftest
FLAT_SLICE_INPUTS  = FLAT_NETLIST=$(SLICE_NETLIST) FLAT_SPEF=$(SLICE_SPEF) FLAT_TOP=rfa_slice

check-flat-selftest:
	rm -rf $(FLAT_SELFTEST)/timing
	mkdir -p $(FLAT_SELFTEST)/timing
	sed 's/-period 943 /-period 850 /' flow/constraints/rfa_slice.func.sdc > $(FLAT_SELFTEST)/timing/short.func.sdc
	grep -q -- '-period 850 ' $(FLAT_SELFTEST)/timing/short.func.sdc
	! $(FLAT_SLICE_INPUTS) FLAT_SDC=$(FLAT_SELFTEST)/timing/short.func.sdc FLAT_CORNER=slow \
	  $(FLAT_STA) > $(FLAT_SELFTEST)/timing/short.log 2>&1
	grep -q "^FAIL  core_clk setup WNS -" $(FLAT_SELFTEST)/timing/short.log
	! $(FLAT_TOP_INPUTS) FLAT_NETLIST=$(FLAT_SELFTEST)/timing/missing.v FLAT_SDC=flow/constraints/uyuni_rfa.func.sdc \
	  $(FLAT_STA) > $(FLAT_SELFTEST)/timing/missing.log 2>&1
	grep -q "^FAIL  no top netlist" $(FLAT_SELFTEST)/timing/missing.log
	@echo "flat_timing failed on an 850 ps period and on a missing top netlist"

check-skew-selftest:
	rm -rf $(FLAT_SELFTEST)/skew
	mkdir -p $(FLAT_SELFTEST)/skew
	cat flow/constraints/rfa_slice.func.sdc tests/cases/late_clock_leaf.sdc > $(FLAT_SELFTEST)/skew/late.func.sdc
	! $(FLAT_SLICE_INPUTS) FLAT_SDC=$(FLAT_SELFTEST)/skew/late.func.sdc FLAT_CORNER=fast FLAT_REPORT=skew \
	  $(FLAT_STA) > $(FLAT_SELFTEST)/skew/late.log 2>&1
	grep -q "^FAIL  design spread" $(FLAT_SELFTEST)/skew/late.log
	@echo "flat_timing failed the skew budgets with one clock leaf 150 ps late"

check-clock-slew-selftest:
	rm -rf $(FLAT_SELFTEST)/clock_slew
	mkdir -p $(FLAT_SELFTEST)/clock_slew
	cat flow/constraints/rfa_slice.func.sdc tests/cases/slow_clock_leaf.sdc > $(FLAT_SELFTEST)/clock_slew/slow.func.sdc
	! $(FLAT_SLICE_INPUTS) FLAT_SDC=$(FLAT_SELFTEST)/clock_slew/slow.func.sdc FLAT_CORNER=typical FLAT_REPORT=clock_slew \
	  $(FLAT_STA) > $(FLAT_SELFTEST)/clock_slew/slow.log 2>&1
	grep -q "^FAIL  .* clock tree pins over 60 ps at TT" $(FLAT_SELFTEST)/clock_slew/slow.log
	@echo "flat_timing failed the clock slew with one clock leaf's edge at 100 ps"

# Reports written for the test: a top at 1.85 % on VDD passes beside the
# slice's 1.13 %, one at 1.90 % fails, and so does an item without a figure
IR_SELFTEST := $(CHECKS_BUILD)/ir_sum_selftest
IR_CASES    := tests/cases/ir

check-ir-sum-selftest:
	rm -rf $(IR_SELFTEST)
	mkdir -p $(IR_SELFTEST)
	$(PYTHON) scripts/ir_sum.py $(IR_CASES)/slice $(IR_CASES)/top_within > $(IR_SELFTEST)/within.log
	! $(PYTHON) scripts/ir_sum.py $(IR_CASES)/slice $(IR_CASES)/top_over > $(IR_SELFTEST)/over.log
	grep -q "^FAIL  VDD drop 3.034 %" $(IR_SELFTEST)/over.log
	! $(PYTHON) scripts/ir_sum.py $(IR_CASES)/slice $(IR_CASES)/top_unparsed > $(IR_SELFTEST)/unparsed.log
	grep -q "^FAIL  .*unparsed ir item drop/VDD" $(IR_SELFTEST)/unparsed.log
	! $(PYTHON) scripts/ir_sum.py $(IR_CASES)/slice $(IR_SELFTEST)/missing > $(IR_SELFTEST)/missing.log
	grep -q "^FAIL  no sign-off report" $(IR_SELFTEST)/missing.log
	@echo "ir_sum passed 2.98 % and failed 3.03 %, an unparsed item and a missing report"

# The north-east slice moved 1 um west narrows the north channel to 11 um,
# moved 2 um east widens it to 14 um
CHANNELS_SELFTEST := $(CHECKS_BUILD)/channels_selftest

check-channels-selftest:
	rm -rf $(CHANNELS_SELFTEST)
	mkdir -p $(CHANNELS_SELFTEST)
	CHECK_DB=$(CHECK_TOP_DB) MOVED_DB=$(CHANNELS_SELFTEST)/narrow.odb MOVE_UM=-1 \
	  openroad -no_init -exit tests/cases/move_slice.tcl > $(CHANNELS_SELFTEST)/narrow_channel.log 2>&1
	! CHECK_DB=$(CHANNELS_SELFTEST)/narrow.odb \
	  openroad -no_init -exit scripts/channels.tcl > $(CHANNELS_SELFTEST)/narrow.log 2>&1
	grep -q "^FAIL  north channel is 11.000 um" $(CHANNELS_SELFTEST)/narrow.log
	CHECK_DB=$(CHECK_TOP_DB) MOVED_DB=$(CHANNELS_SELFTEST)/wide.odb MOVE_UM=2 \
	  openroad -no_init -exit tests/cases/move_slice.tcl > $(CHANNELS_SELFTEST)/wide_channel.log 2>&1
	! CHECK_DB=$(CHANNELS_SELFTEST)/wide.odb \
	  openroad -no_init -exit scripts/channels.tcl > $(CHANNELS_SELFTEST)/wide.log 2>&1
	grep -q "^FAIL  north channel is 14.000 um, wider than 12.0 um" $(CHANNELS_SELFTEST)/wide.log
	! CHECK_DB=$(CHANNELS_SELFTEST)/missing.odb \
	  openroad -no_init -exit scripts/channels.tcl > $(CHANNELS_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  no database" $(CHANNELS_SELFTEST)/missing.log
	@echo "channels failed on an 11 um and a 14 um north channel and on a missing database"

# Slice constraints with 900 ps budgets must pass and with 0 ps budgets fail,
# and constraints without a port delay or a missing database must stop it
BUDGETS_SELFTEST := $(CHECKS_BUILD)/budgets_selftest

check-budgets-selftest:
	rm -rf $(BUDGETS_SELFTEST)
	mkdir -p $(BUDGETS_SELFTEST)
	sed -E 's/ -max [0-9]+ / -max 900 /' flow/constraints/rfa_slice.func.sdc > $(BUDGETS_SELFTEST)/wide.func.sdc
	sed -E 's/ -max [0-9]+ / -max 0 /' flow/constraints/rfa_slice.func.sdc > $(BUDGETS_SELFTEST)/zero.func.sdc
	grep -v '_delay' flow/constraints/rfa_slice.func.sdc > $(BUDGETS_SELFTEST)/none.func.sdc
	CHECK_DB=$(BUDGET_DB) SLICE_SDC=$(BUDGETS_SELFTEST)/wide.func.sdc $(BUDGETS) \
	  openroad -no_init -exit scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/wide.log 2>&1
	! CHECK_DB=$(BUDGET_DB) SLICE_SDC=$(BUDGETS_SELFTEST)/zero.func.sdc $(BUDGETS) \
	  openroad -no_init -exit scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/zero.log 2>&1
	grep -q "^port budgets: [1-9][0-9]* inputs and [1-9][0-9]* outputs over budget" $(BUDGETS_SELFTEST)/zero.log
	! CHECK_DB=$(BUDGET_DB) SLICE_SDC=$(BUDGETS_SELFTEST)/none.func.sdc $(BUDGETS) \
	  openroad -no_init -exit scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/none.log 2>&1
	grep -q "^FAIL  .* no maximum port delay" $(BUDGETS_SELFTEST)/none.log
	! CHECK_DB=$(BUDGETS_SELFTEST)/missing.odb SLICE_SDC=flow/constraints/rfa_slice.func.sdc $(BUDGETS) \
	  openroad -no_init -exit scripts/port_budgets.tcl > $(BUDGETS_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  no top database" $(BUDGETS_SELFTEST)/missing.log
	@echo "port_budgets passed 900 ps budgets and failed 0 ps budgets, no port delays and a missing database"

# ----------------------------------------------------------------------------
# Abstracts against release 2.2
# ----------------------------------------------------------------------------

# Both abstracts must keep the pins of release 2.2, whose pin lists are kept
# in flow/handoff/released
.PHONY: check-lef check-lef-selftest

RELEASED_PINS := flow/handoff/released
LEF_SELFTEST  := $(CHECKS_BUILD)/lef_selftest

check-lef: $(HANDOFF_DIR)/uyuni_rfa.lef $(HANDOFF_ABSTRACT)/rfa_slice.lef
	$(PYTHON) scripts/lef_pins.py $(RELEASED_PINS)/uyuni_rfa_2_2.pins $(HANDOFF_DIR)/uyuni_rfa.lef
	$(PYTHON) scripts/lef_pins.py $(RELEASED_PINS)/rfa_slice_2_2.pins $(HANDOFF_ABSTRACT)/rfa_slice.lef

# A copy of the top abstract with one pin moved by 1 nm, one without a pin,
# a missing file and a pin list with a line that cannot be read must fail
check-lef-selftest: $(HANDOFF_DIR)/uyuni_rfa.lef
	rm -rf $(LEF_SELFTEST)
	mkdir -p $(LEF_SELFTEST)
	awk '/^ *RECT / && !done { $$2 = sprintf("%.3f", $$2 + 0.001); done = 1 } { print }' $< > $(LEF_SELFTEST)/moved.lef
	! cmp -s $< $(LEF_SELFTEST)/moved.lef || { echo "no pin was moved"; exit 1; }
	! $(PYTHON) scripts/lef_pins.py $(RELEASED_PINS)/uyuni_rfa_2_2.pins $(LEF_SELFTEST)/moved.lef > $(LEF_SELFTEST)/moved.log
	grep -q "^FAIL  pin .* differs" $(LEF_SELFTEST)/moved.log
	awk '/^  PIN / && !done { skip = $$2; done = 1 } skip == "" { print } /^  END / && $$2 == skip { skip = "" }' \
	  $< > $(LEF_SELFTEST)/dropped.lef
	! $(PYTHON) scripts/lef_pins.py $(RELEASED_PINS)/uyuni_rfa_2_2.pins $(LEF_SELFTEST)/dropped.lef > $(LEF_SELFTEST)/dropped.log
	grep -q "^FAIL  pin .* is missing" $(LEF_SELFTEST)/dropped.log
	! $(PYTHON) scripts/lef_pins.py $(RELEASED_PINS)/uyuni_rfa_2_2.pins $(LEF_SELFTEST)/missing.lef > $(LEF_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL  cannot read" $(LEF_SELFTEST)/missing.log
	sed '5s/^/? /' $(RELEASED_PINS)/uyuni_rfa_2_2.pins > $(LEF_SELFTEST)/unread.pins
	! $(PYTHON) scripts/lef_pins.py $(LEF_SELFTEST)/unread.pins $< > $(LEF_SELFTEST)/unread.log 2>&1
	grep -q "line not understood" $(LEF_SELFTEST)/unread.log
	@echo "lef_pins failed on a pin moved by 1 nm, a pin left out, a missing file and an unread line"
