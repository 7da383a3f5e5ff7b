#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh : both levels to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

STEP_LOGS=${BUILD:-build}/signoff_all
source scripts/steps.sh

SLICE_FINAL=$BUILD/rfa_slice/6_final.odb
TOP_FINAL=$BUILD/uyuni_rfa/6_final.odb

# Both levels to their final layout, ECO stages included
step slice_layout    make slice-eco slice-gds NUM_CORES="$NUM_CORES"
step top_layout      make top-eco top-gds chip-gds NUM_CORES="$NUM_CORES"
step handoff         make handoff NUM_CORES="$NUM_CORES"

# Sign-off of each level, whole
step signoff_slice   signoff run signoff/rfa_slice.toml -j "$NUM_CORES" --out "$BUILD/signoff/rfa_slice"
step signoff_top     signoff run signoff/uyuni_rfa.toml -j "$NUM_CORES" --out "$BUILD/signoff/uyuni_rfa"

# The project's own checks on the final databases
step fourstate       make check-fourstate
step slvt_slice      make check-slvt-slice CHECK_SLICE_DB="$SLICE_FINAL"
step slvt_top        make check-slvt-top CHECK_TOP_DB="$TOP_FINAL"
step utilization     make check-utilization-slice
step scan_slice      make check-scan-slice
step scan_top        make check-scan-top
step flat            make check-flat NUM_CORES="$NUM_CORES"
step skew            make check-skew NUM_CORES="$NUM_CORES"
step ir_sum          make check-ir-sum
step channels        make check-channels CHECK_TOP_DB="$TOP_FINAL"
step budgets         make check-budgets BUDGET_DB="$TOP_FINAL" BUDGET_SPEF="$BUILD/uyuni_rfa/6_final.spef"
step selftests       make checks-selftest-layout NUM_CORES="$NUM_CORES"

summary signoff
