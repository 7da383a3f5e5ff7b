# ============================================================================
# fourstate.mk : four-state reset checks of netlists and clock gates
# ============================================================================

BUILD                   ?= build
CHECKS_BUILD            ?= $(BUILD)/checks
FOURSTATE_TOP_NETLIST   ?= $(BUILD)/uyuni_rfa/6_final.v
FOURSTATE_SLICE_NETLIST ?= $(BUILD)/rfa_slice/6_final.v

.PHONY: check-fourstate-netlist check-fourstate-netlist-selftest check-fourstate-gates-selftest

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The netlists are not prerequisites, so that a missing one fails the check
# and never starts the flow
check-fourstate-netlist:
	bash scripts/run_fourstate.sh --netlist $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_SLICE_NETLIST) \
	  $(CHECKS_BUILD)/fourstate_netlist

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

# A copy of the top netlist with the ENA pin of the table read gate left
# open must report that enable unknown, and a missing netlist must fail
FOURSTATE_NETLIST_SELFTEST := $(CHECKS_BUILD)/fourstate_netlist_selftest
FOURSTATE_OPEN_GATE        := u_ref_table/u_table/u_read_gate/u_icg

check-fourstate-netlist-selftest:
	rm -rf $(FOURSTATE_NETLIST_SELFTEST)
	mkdir -p $(FOURSTATE_NETLIST_SELFTEST)
	awk -v gate='$(FOURSTATE_OPEN_GATE)' ' \
	  $$1 ~ /^ICG/ && $$2 == "\\" gate { inside = 1 } \
	  inside && sub(/\.ENA\([^()]*\)/, ".ENA()") { opened++ } \
	  inside && /;[ \t]*$$/ { inside = 0 } \
	  { print } \
	  END { exit opened != 1 } \
	' $(FOURSTATE_TOP_NETLIST) > $(FOURSTATE_NETLIST_SELFTEST)/open.v \
	  || { echo "no ENA connection of $(FOURSTATE_OPEN_GATE) in $(FOURSTATE_TOP_NETLIST)"; exit 1; }
	! bash scripts/run_fourstate.sh --netlist $(FOURSTATE_NETLIST_SELFTEST)/open.v $(FOURSTATE_SLICE_NETLIST) \
	  $(FOURSTATE_NETLIST_SELFTEST)/open > $(FOURSTATE_NETLIST_SELFTEST)/open.log 2>&1
	grep -F "unknown $(subst /,.,$(FOURSTATE_OPEN_GATE)).ENA = " $(FOURSTATE_NETLIST_SELFTEST)/open.log
	! bash scripts/run_fourstate.sh --netlist $(FOURSTATE_NETLIST_SELFTEST)/missing.v $(FOURSTATE_SLICE_NETLIST) \
	  $(FOURSTATE_NETLIST_SELFTEST)/missing > $(FOURSTATE_NETLIST_SELFTEST)/missing.log 2>&1
	grep -q "^FAIL: no netlist at $(FOURSTATE_NETLIST_SELFTEST)/missing.v" $(FOURSTATE_NETLIST_SELFTEST)/missing.log
	@echo "fourstate_reset failed on an open gate enable in the top netlist and on a missing netlist"

# The fill beat register of the slice loses its reset in a copy of the RTL,
# so a data gate enable and its macro clock are unknown after reset
FOURSTATE_GATES_MUTANT := $(CHECKS_BUILD)/fourstate_gates_mutant

check-fourstate-gates-selftest:
	rm -rf $(FOURSTATE_GATES_MUTANT)
	mkdir -p $(FOURSTATE_GATES_MUTANT)
	cp -r rtl $(FOURSTATE_GATES_MUTANT)/rtl
	sed -i "/beat_valid <= 1'b0;/d" $(FOURSTATE_GATES_MUTANT)/rtl/slice/rfa_fill_in.sv
	if cmp -s rtl/slice/rfa_fill_in.sv $(FOURSTATE_GATES_MUTANT)/rtl/slice/rfa_fill_in.sv; then \
	  echo "rfa_fill_in has no beat_valid reset to remove"; exit 1; \
	fi
	! bash scripts/run_fourstate.sh $(FOURSTATE_GATES_MUTANT)/rtl $(FOURSTATE_GATES_MUTANT)/run \
	  > $(FOURSTATE_GATES_MUTANT)/check.log 2>&1
	grep -E "^unknown u_slice_[a-z]{2}\.u_data\.g_way\[[0-3]\]\.u_sram\.(u_clock_gate\.u_icg\.ENA|u_macro\.clk) = " \
	  $(FOURSTATE_GATES_MUTANT)/check.log
	@echo "fourstate_reset failed on a fill beat register without reset"
