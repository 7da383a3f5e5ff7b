#!/usr/bin/env bash
# ============================================================================
# run_gate_edges.sh : macro clock edge check on the top bench
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-${BUILD:-build}/checks/gate_edges}
monitor=tests/gate_edges/rfa_gate_edges.sv
bench_files=(model/rfa_model.sv tb/rfa_axi_slave.sv tb/rfa_coef_bus_check.sv tb/uyuni_rfa_tb.sv)

if [ ! -f "$rtl/rfa_pkg.sv" ] || [ ! -d "$rtl/common" ] || [ ! -d "$rtl/slice" ] || [ ! -d "$rtl/top" ]; then
  echo "FAIL: no RTL at $rtl"
  exit 1
fi
for file in "$monitor" "${bench_files[@]}" sim/cells/icg_asap7.v; do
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

# Icarus cannot read the bench (unpacked structs and classes), so Verilator
# builds it. No --top-module is given, because the monitor must stay a
# second top beside uyuni_rfa_tb.
start=$SECONDS
if ! timeout 300 verilator --cc --exe --main --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY \
    --output-split-cfuncs 1000 --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --prefix Vgate_edges -o gate_edges \
    "$monitor" "$rtl/rfa_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    sim/macros/*.v sim/cells/icg_asap7.v "${bench_files[@]}" \
    > "$work/compile.log" 2>&1; then
  tail -n 40 "$work/compile.log"
  echo "FAIL: Verilator could not read $rtl"
  exit 1
fi

# The bench's main initial block becomes one coroutine in the largest C++
# file, which g++ needs over three minutes to optimize. That file is built
# at -O0 first and kept by make (-o) while the model is built at -O1.
bench_object=$(basename "$(ls -S "$work"/obj/Vgate_edges___024root__*.cpp | head -n 1)" .cpp).o
if ! timeout 300 make -C "$work/obj" -f Vgate_edges.mk OPT_FAST=-O0 OPT_GLOBAL=-O1 "$bench_object" \
      >> "$work/compile.log" 2>&1 \
   || ! rm "$work/obj/Vgate_edges__pch.h.fast.gch" \
   || ! timeout 300 make -j 8 -C "$work/obj" -f Vgate_edges.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 -o "$bench_object" \
      >> "$work/compile.log" 2>&1; then
  tail -n 40 "$work/compile.log"
  echo "FAIL: the model of $rtl did not compile"
  exit 1
fi
echo "built $rtl in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
for plusargs in "+test=random +seed=2" "+test=workload +seed=1"; do
  log=$work/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
  start=$SECONDS
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/gate_edges" +verilator+seed+1 $plusargs > "$log" 2>&1
  status=$?
  echo "---- $plusargs ($((SECONDS - start)) s)"
  grep -v '^- ' "$log" | grep -v '^cycle [0-9]*:' | grep -v '^slice [0-9]:'

  if [ "$status" -eq 124 ]; then
    echo "FAIL: $plusargs timed out"
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "FAIL: $plusargs exited with $status"
    failed=1
  fi
  if ! grep -qx "BENCH PASS" "$log"; then
    echo "FAIL: $plusargs did not pass the bench"
    failed=1
  fi
  if ! grep -q "^gate edges by kind" "$log"; then
    echo "FAIL: $plusargs printed no gate edge summary"
    failed=1
  elif ! grep -qx "GATE EDGES PASS" "$log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL: gate edges"
  exit 1
fi
echo "PASS: gate edges"
