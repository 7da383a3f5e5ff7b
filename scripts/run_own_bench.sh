#!/usr/bin/env bash
# ============================================================================
# run_own_bench.sh : one of the project's own benches on a copy of the RTL
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

name=${1:-}
rtl=${2:-rtl}
work=${3:-${BUILD:-build}/checks/$name}

# Benches
case "$name" in
  reset_ports)
    top=rfa_reset_ports_tb
    label="reset ports"
    benches=(tests/reset_ports/rfa_reset_ports_tb.sv)
    ;;
  victim)
    top=rfa_victim_tb
    label="victim choice"
    benches=(model/rfa_model.sv tb/rfa_axi_slave.sv tests/victim/rfa_victim_tb.sv)
    ;;
  *)
    echo "FAIL: unknown bench '$name' (reset_ports or victim)"
    exit 1
    ;;
esac

if [ ! -f "$rtl/rfa_pkg.sv" ] || [ ! -d "$rtl/common" ] || [ ! -d "$rtl/slice" ] || [ ! -d "$rtl/top" ]; then
  echo "FAIL: no RTL at $rtl"
  exit 1
fi
for file in "${benches[@]}" sim/cells/icg_asap7.v; do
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
    --Mdir "$work/obj" --top-module "$top" -o "$name" \
    "$rtl/rfa_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv \
    sim/macros/*.v sim/cells/icg_asap7.v "${benches[@]}" \
    > "$work/compile.log" 2>&1; then
  tail -n 40 "$work/compile.log"
  echo "FAIL: Verilator could not build the $label bench on $rtl"
  exit 1
fi
echo "built $rtl in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The rated core period, and a random start state. The reset ports bench
# reads no seed.
failed=0
for plusargs in "+seed=1 +verilator+seed+1 +period_ns=0.943" \
                "+seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=0.943"; do
  log=$work/$(echo "$plusargs" | tr -d '+' | tr ' =' '_-').log
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/$name" $plusargs > "$log" 2>&1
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
  echo "FAIL: $label"
  exit 1
fi
echo "PASS: $label"
