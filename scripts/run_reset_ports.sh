#!/usr/bin/env bash
# ============================================================================
# run_reset_ports.sh : reset ports bench on one copy of the RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-${BUILD:-build}/checks/reset_ports}
bench=tests/reset_ports/rfa_reset_ports_tb.sv

if [ ! -f "$rtl/rfa_pkg.sv" ] || [ ! -d "$rtl/common" ] || [ ! -d "$rtl/slice" ] || [ ! -d "$rtl/top" ]; then
  echo "FAIL: no RTL at $rtl"
  exit 1
fi
for file in "$bench" sim/cells/icg_asap7.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no file $file"
    exit 1
  fi
done

mkdir -p "$work"
rm -rf "$work/obj" "$work"/*.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

start=$SECONDS
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module rfa_reset_ports_tb -o reset_ports \
    "$rtl/rfa_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    sim/macros/*.v sim/cells/icg_asap7.v "$bench" \
    > "$work/compile.log" 2>&1; then
  tail -n 40 "$work/compile.log"
  echo "FAIL: Verilator could not build the bench on $rtl"
  exit 1
fi
echo "built $rtl in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The rated core period, and a random start state
failed=0
for plusargs in "+verilator+seed+1 +period_ns=0.943" "+verilator+rand+reset+2 +verilator+seed+2 +period_ns=0.943"; do
  log=$work/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/reset_ports" $plusargs > "$log" 2>&1
  status=$?
  echo "---- $plusargs"
  grep "^BENCH" "$log"

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $plusargs timed out"
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "FAIL: $plusargs exited with $status"
    failed=1
  fi
  if ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL: $plusargs did not pass the bench"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: reset ports"
  exit 1
fi
echo "PASS: reset ports"
