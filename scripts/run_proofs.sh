#!/usr/bin/env bash
# ============================================================================
# run_proofs.sh : slice tag forwarding proof in Yosys
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${2:-${BUILD:-build}/formal}
base_depth=80
induction_depth=3
mkdir -p "$work"

for tool in yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Slice with its SRAMs and their clock gates cut, checkers bound into rfa_tag
# and rfa_slice_in. The gates drive only the SRAM clock pins, and the cell
# has no model that the prover takes.
sources=("$rtl/rfa_pkg.sv" "$rtl/common/rfa_clock_gate.sv" "$rtl/common/rfa_sram_1rw_256x128.sv"
         "$rtl/common/rfa_sram_2p_64x64.sv" "$rtl"/slice/*.sv)
printf 'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' > "$work/clock_gate_box.sv"

if ! yosys -q -l "$work/model.log" -p "
    read_slang model/formal/rfa_macros.sv $work/clock_gate_box.sv ${sources[*]} model/formal/rfa_tag_forward.sv --top rfa_slice --empty-blackboxes
    expose -evert t:fakeram_256x128 t:fakeregfile_64x64 t:ICGx1_ASAP7_75t_R
    prep -top rfa_slice
    memory_map
    opt_clean
    async2sync
    dffunmap
    stat
    write_smt2 -wires $work/rfa_slice.smt2" > /dev/null 2>&1; then
  grep -i "error" "$work/model.log"
  echo "FAIL: Yosys could not build the model from $rtl"
  exit 1
fi

# A bind that did not take would leave nothing to prove
asserts=$(awk '$2 == "$assert" {count = $1} END {print count + 0}' "$work/model.log")
if [ "$asserts" -ne 5 ]; then
  echo "FAIL: the model holds $asserts assertions, not 5"
  exit 1
fi

# Base case from reset, then induction
failed=0
yosys-smtbmc -s yices --presat -t "$base_depth" --dump-vcd "$work/base.vcd" \
  "$work/rfa_slice.smt2" > "$work/base.log" 2>&1
if grep -q "Status: PASSED" "$work/base.log"; then
  echo "base case: PASS ($base_depth cycles from reset)"
else
  grep "Assert failed\|Checking assertions" "$work/base.log" | grep -B1 "Assert failed" | sed 's/^## *[0-9:]* *//'
  echo "base case: FAIL (trace in $work/base.vcd)"
  failed=1
fi

yosys-smtbmc -s yices -i -t "$induction_depth" "$work/rfa_slice.smt2" > "$work/induction.log" 2>&1
if grep -q "Status: PASSED" "$work/induction.log"; then
  echo "induction: PASS (depth $induction_depth)"
else
  grep "Assert failed" "$work/induction.log" | sed 's/^## *[0-9:]* *//'
  echo "induction: FAIL"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
