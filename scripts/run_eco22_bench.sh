#!/usr/bin/env bash
# ============================================================================
# run_eco22_bench.sh : top bench of a patched copy in Verilator
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: run_eco22_bench.sh SOURCE_COPY WORK_FOLDER "PLUSARGS" ...
# Exit status 0 when every run passes, 1 when a run fails its checks and 2
# when the bench cannot be built or a run ends without a verdict.
if [ "$#" -lt 3 ]; then
  echo "usage: $0 source_copy work_folder plusargs..."
  exit 2
fi
src=$1
work=$2
shift 2
jobs=${NUM_CORES:-4}

rm -rf "$work"
mkdir -p "$work"

# Build
# The options are those of the sign-off's bench build, without its probes.
# The C++ is built at -O0 to keep each build near 20 s, because a self-test
# builds six copies. A directed run then takes about a second.
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" --top-module uyuni_rfa_tb -o bench \
    sim/macros/*.v sim/cells/ICGx1_ASAP7_75t_R.v \
    "$src/rtl/rfa_pkg.sv" "$src"/rtl/common/*.sv "$src"/rtl/slice/*.sv "$src"/rtl/top/*.sv \
    "$src/model/rfa_model.sv" "$src/tb/rfa_axi_slave.sv" "$src/tb/rfa_coef_bus_check.sv" \
    "$src/tb/uyuni_rfa_tb.sv" > "$work/build.log" 2>&1 || [ ! -x "$work/obj/bench" ]; then
  tail -n 20 "$work/build.log"
  echo "FAIL: Verilator could not build the bench of $src"
  exit 2
fi

# Runs
status=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/run.$name.log"
  # The plusargs of a run are split into words here
  timeout 300 "$work/obj/bench" +verilator+seed+1 $run +period_ns=0.943 > "$log" 2>&1
  code=$?
  if [ "$code" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS: $name"
  elif grep -q "^BENCH FAIL" "$log" && grep -q "^ERROR" "$log"; then
    echo "FAIL: $name: $(grep -m1 '^ERROR' "$log")"
    [ "$status" -eq 0 ] && status=1
  else
    tail -n 5 "$log"
    echo "FAIL: $name ended without a verdict (exit $code)"
    status=2
  fi
done
exit $status
