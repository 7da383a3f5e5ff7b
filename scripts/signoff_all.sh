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

# The slice to its final layout, then its sign-off beside the top's layout
# and the hand-off views
step slice_layout    make slice-eco slice-gds NUM_CORES="$NUM_CORES"
step_background signoff_slice signoff run signoff/rfa_slice.toml --record -j 4 --out "$BUILD/signoff/rfa_slice"
step top_layout      make top-eco top-gds chip-gds NUM_CORES="$NUM_CORES"
step spares          make spares
step spares_selftest make spares-selftest
step masks_selftest  make check-masks-selftest
step handoff         make handoff NUM_CORES="$NUM_CORES"
step handoff_sdc     make handoff-sdc-selftest
join

# The top's sign-off beside the project's own checks on the final databases
step_background signoff_top signoff run signoff/uyuni_rfa.toml --record -j 4 --out "$BUILD/signoff/uyuni_rfa"
step fourstate       make check-fourstate
step fourstate_net   make check-fourstate-netlist
step fourstate_net_self make check-fourstate-netlist-selftest
step gate_edges      make check-gate-edges
step reset_ports     make check-reset-ports
step victim          make check-victim
step slvt_slice      make check-slvt-slice CHECK_SLICE_DB="$SLICE_FINAL"
step slvt_top        make check-slvt-top CHECK_TOP_DB="$TOP_FINAL"
step utilization     make check-utilization-slice
step scan_slice      make check-scan-slice
step scan_top        make check-scan-top
step flat            make check-flat NUM_CORES=2
step skew            make check-skew NUM_CORES=2
step clock_slew      make check-clock-slew NUM_CORES=2
step lef             make check-lef
step lef_self        make check-lef-selftest
step channels        make check-channels CHECK_TOP_DB="$TOP_FINAL"
step budgets         make check-budgets BUDGET_DB="$TOP_FINAL" BUDGET_SPEF="$BUILD/uyuni_rfa/6_final.spef"
step selftests       make checks-selftest-layout NUM_CORES=2
join

# The summed drop reads both levels' sign-off reports
step ir_sum          make check-ir-sum

summary signoff
