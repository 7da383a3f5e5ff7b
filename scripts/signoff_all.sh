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

# The slice to its final layout, then its sign-off beside the top's layout,
# release 1.2, the ECO of release 2.1 on it and the metal-only ECO of
# release 2.2 on that
step slice_layout    make slice-eco slice-gds NUM_CORES="$NUM_CORES"
step_background signoff_slice signoff run signoff/rfa_slice.toml --record -j 4 --out "$BUILD/signoff/rfa_slice"
step top_layout      make top-eco top-gds chip-gds NUM_CORES="$NUM_CORES"
step eco_layout      make eco NUM_CORES="$NUM_CORES"
step eco_cones_selftest make eco-cones-selftest
step eco_spares      make spares
step eco_spares_selftest make spares-selftest
step eco22_layout    make eco22 NUM_CORES="$NUM_CORES"
step eco22_spares    make eco22-spares
step eco22_spares_selftest make eco22-spares-selftest
step eco22_masks     make eco22-check-masks
step eco22_masks_selftest make eco22-check-masks-selftest
step handoff         make handoff NUM_CORES="$NUM_CORES"
step handoff_1_2     make handoff-1.2 NUM_CORES="$NUM_CORES"
step handoff_sdc     make handoff-sdc-selftest
join

# The three tops' sign-off beside the project's own checks on the final
# databases of the two tops that are handed off, 1.2 and 2.2
step_background signoff_top signoff run signoff/uyuni_rfa.toml --record -j 4 --out "$BUILD/signoff/uyuni_rfa"
step_background signoff_2_1 signoff run signoff/uyuni_rfa_2_1.toml --record -j 4 --out "$BUILD/signoff/uyuni_rfa_2_1"
step_background signoff_2_2 signoff run signoff/uyuni_rfa_2_2.toml --record -j 4 --out "$BUILD/signoff/uyuni_rfa_2_2"
step fourstate       make check-fourstate
step slvt_slice      make check-slvt-slice CHECK_SLICE_DB="$SLICE_FINAL"
step slvt_top        make check-slvt-top CHECK_TOP_DB="$TOP_FINAL"
step utilization     make check-utilization-slice
step scan_slice      make check-scan-slice
step scan_top        make check-scan-top
step flat            make check-flat NUM_CORES=2
step skew            make check-skew NUM_CORES=2
step channels        make check-channels CHECK_TOP_DB="$TOP_FINAL"
step budgets         make check-budgets BUDGET_DB="$TOP_FINAL" BUDGET_SPEF="$BUILD/uyuni_rfa/6_final.spef"
step selftests       make checks-selftest-layout NUM_CORES=2
step eco_fourstate   make eco-check-fourstate
step eco_fourstate_selftest make eco-check-fourstate-selftest
step eco22_fourstate make eco22-check-fourstate
step eco22_bench_selftest make eco22-bench-selftest
step eco22_slvt      make eco22-check-slvt
step eco22_scan      make eco22-check-scan
step eco22_flat      make eco22-check-flat NUM_CORES=2
step eco22_skew      make eco22-check-skew NUM_CORES=2
step eco22_channels  make eco22-check-channels
step eco22_budgets   make eco22-check-budgets
step eco22_lef       make eco22-check-lef
step eco_lef_selftest make eco-check-lef-selftest
step eco22_image     make eco22-image
join

# The summed drop reads both levels' sign-off reports, of each top that is
# handed off
step ir_sum          make check-ir-sum
step eco22_ir_sum    make eco22-check-ir-sum

summary signoff
