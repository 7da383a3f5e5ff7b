#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh : four-state reset simulation in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-${BUILD:-build}/checks/fourstate}
bench=${3:-scripts/fourstate_reset.sv}
mkdir -p "$work"

if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_reset \
    "$rtl/rfa_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    sim/macros/*.v sim/cells/ICGx1_ASAP7_75t_R.v "$bench" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FAIL: Icarus could not compile $rtl"
  exit 1
fi

vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -qx PASS "$work/run.log"; then
  [ "$status" -ne 0 ] && echo "FAIL: vvp exited with $status"
  exit 1
fi
