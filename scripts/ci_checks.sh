#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : the checks that every landing must pass
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=${BUILD:-build}/ci
source scripts/steps.sh

# Function and coverage at both levels
step bench_top       signoff run signoff/uyuni_rfa.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out "$BUILD/ci/signoff_bench_top"
step bench_slice     signoff run signoff/rfa_slice.toml --only lock,design,bench,coverage,mutants -j "$NUM_CORES" --out "$BUILD/ci/signoff_bench_slice"

# Request and row ports in a core reset, and the bench's failure without the gates
step reset_ports     make check-reset-ports
step reset_ports_self make check-reset-ports-selftest

# Victim choice at the AXI port, and the bench's failure on a wrong last way
step victim          make check-victim
step victim_self     make check-victim-selftest

# Macro clock edges against the port enables, on RTL
step gate_edges      make check-gate-edges
step gate_edges_self make check-gate-edges-selftest

# Four-state reset run and the tag forwarding proof
step fourstate       make check-fourstate
step fourstate_gates make check-fourstate-gates-selftest
step proof           make proof
step proof_self      make proof-selftest

# Slice flow through global placement
step slice_place     make slice-place NUM_CORES="$NUM_CORES"
step slice_selftest  make slice-flow-selftest NUM_CORES="$NUM_CORES"
step slice_floorplan make check-floorplan-slice NUM_CORES="$NUM_CORES"
step slice_fp_self   make check-floorplan-slice-selftest NUM_CORES="$NUM_CORES"
step slice_early     make early-slice NUM_CORES="$NUM_CORES"
step slice_slvt      make check-slvt-slice NUM_CORES="$NUM_CORES"
step slice_util      make check-utilization-slice NUM_CORES="$NUM_CORES"
step checks_self     make checks-selftest NUM_CORES="$NUM_CORES"

# Top synthesis and its constraints on views of the placed slice. The slice
# is routed only by the sign-off, whose top reads the routed slice's views.
step top_synth       make top-synth ABSTRACT_SOURCE=place NUM_CORES="$NUM_CORES"
step top_early       make early-top ABSTRACT_SOURCE=place NUM_CORES="$NUM_CORES"

summary ci
