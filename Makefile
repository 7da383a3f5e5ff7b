# ============================================================================
# Makefile : uyuni-rfa build, test and sign-off
# ============================================================================

ROOT      := $(abspath .)
BUILD     := build
NUM_CORES ?= 4
SIGNOFF   ?= signoff
PYTHON    ?= python3

export ROOT BUILD NUM_CORES

# Every layout and view-writing stage runs on FLOW_THREADS, whatever NUM_CORES
# or make -j say, because detailed placement, repair and routing give other
# databases on another thread count. The figure is in every stage stamp, so
# a new figure redoes the layout.
FLOW_THREADS := 8

.PHONY: all test ci model bench mutants slice-flow-selftest

all: test

# ----------------------------------------------------------------------------
# Flow stages of both levels
# ----------------------------------------------------------------------------

include flow/common/stamps.mk
include flow/rfa_slice/rules.mk
include flow/uyuni_rfa/rules.mk
include flow/handoff/rules.mk
include flow/common/spares.mk
include flow/common/masks.mk
include scripts/checks.mk
include scripts/fourstate.mk
include scripts/gate_edges.mk
include scripts/reset_ports.mk
include scripts/victim.mk

# ----------------------------------------------------------------------------
# Function: design, testbench and mutants at both levels
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/uyuni_rfa.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/rfa_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench_slice

mutants:
	$(SIGNOFF) run signoff/uyuni_rfa.toml --only mutants --out $(BUILD)/signoff/mutants_top
	$(SIGNOFF) run signoff/rfa_slice.toml --only mutants --out $(BUILD)/signoff/mutants_slice

# ----------------------------------------------------------------------------
# Early constraint checks: the slice placed, the top synthesized
# ----------------------------------------------------------------------------

.PHONY: early-slice early-top

early-slice: $(BUILD)/rfa_slice/4_place.odb
	$(SIGNOFF) run signoff/rfa_slice.toml --early $(BUILD)/rfa_slice/4_place.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early_slice

# The slice views are those that the synthesis read
early-top: top-synth
	$(SIGNOFF) run signoff/uyuni_rfa.toml --early $(TOP_BUILD)/1_synth.v -D slice_views=$(ABSTRACT_DIR) \
	  -j $(NUM_CORES) --out $(BUILD)/signoff/early_top

# ----------------------------------------------------------------------------
# Murphi models, outside CI
# ----------------------------------------------------------------------------

model:
	bash scripts/run_models.sh

# ----------------------------------------------------------------------------
# Tag forwarding proof
# ----------------------------------------------------------------------------

.PHONY: proof proof-selftest

PROOF_BUILD ?= $(BUILD)/formal
PROOF_BAD   := $(PROOF_BUILD)/bad

proof:
	bash scripts/run_proofs.sh rtl $(PROOF_BUILD)/rtl

# In a copy of the RTL a miss lets the next lookup into the compare stage,
# where the allocation's tag write meets it. The base case must fail there.
proof-selftest:
	rm -rf $(PROOF_BAD)
	mkdir -p $(PROOF_BAD)
	cp -r rtl $(PROOF_BAD)/rtl
	sed -i 's/(compare_lookup & !miss & queue_room)/(compare_lookup \& queue_room)/' $(PROOF_BAD)/rtl/slice/rfa_tag.sv
	if cmp -s rtl/slice/rfa_tag.sv $(PROOF_BAD)/rtl/slice/rfa_tag.sv; then \
	  echo "rfa_tag has no compare_accept term to change"; exit 1; \
	fi
	! bash scripts/run_proofs.sh $(PROOF_BAD)/rtl $(PROOF_BAD)/run > $(PROOF_BAD)/check.log 2>&1
	grep -q "^base case: FAIL" $(PROOF_BAD)/check.log
	grep -q "^Assert failed.*u_forward.no_meet" $(PROOF_BAD)/check.log
	! bash scripts/run_proofs.sh $(PROOF_BAD)/missing $(PROOF_BAD)/missing_run > $(PROOF_BAD)/missing.log 2>&1
	grep -q "^FAIL: Yosys could not build" $(PROOF_BAD)/missing.log
	@echo "rfa_tag_forward failed on the copy with a lookup behind a miss and on missing sources"

# ----------------------------------------------------------------------------
# Sign-off: both levels from the RTL to GDS, the command and own checks
# ----------------------------------------------------------------------------

.PHONY: signoff

signoff:
	bash scripts/signoff_all.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test ci:
	bash scripts/ci_checks.sh
