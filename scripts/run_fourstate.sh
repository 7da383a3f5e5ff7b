#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh : four-state reset simulation in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*"
  exit 1
}

netlist=0
if [ "${1:-}" = --netlist ]; then
  netlist=1
  shift
  [ $# -ge 3 ] && [ $# -le 4 ] || fail "usage: run_fourstate.sh --netlist top_netlist slice_netlist work [bench]"
  top_netlist=$1
  slice_netlist=$2
  work=$3
  bench=${4:-scripts/fourstate_reset.sv}
  source_name=$top_netlist
else
  rtl=${1:-rtl}
  work=${2:-${BUILD:-build}/checks/fourstate}
  bench=${3:-scripts/fourstate_reset.sv}
  source_name=$rtl
fi
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ "$netlist" -eq 0 ]; then
  defines=()
  sources=("$rtl/rfa_pkg.sv" "$rtl"/common/*.sv "$rtl"/slice/*.sv "$rtl"/top/*.sv
           sim/macros/*.v sim/cells/icg_asap7.v)
else
  for file in "$top_netlist" "$slice_netlist"; do
    [ -s "$file" ] || fail "no netlist at $file"
  done
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

  # Cell models from the Liberty functions, as for the scan shift. The clock
  # gate has no function and comes from sim/cells, and taps, fill and decap
  # are dropped because they have neither pins nor a model.
  lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  reads=""
  for vt in LVT RVT SLVT; do
    for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
      reads="$reads read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$lib;"
    done
  done
  yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
    || fail "Yosys could not build the cell models, see $work/cells.log"

  defines=(-DNETLIST)
  sources=(rtl/rfa_pkg.sv "$work/cells.v" sim/cells/icg_asap7.v sim/macros/*.v)
  for file in "$top_netlist" "$slice_netlist"; do
    stripped=$work/$(basename "$(dirname "$file")")_$(basename "$file")
    grep -Ev '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* +[^ ]+ +\(\);\s*$' "$file" > "$stripped"
    sources+=("$stripped")
  done
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if ! iverilog -g2012 "${defines[@]}" -o "$work/fourstate.vvp" -s fourstate_reset "${sources[@]}" "$bench" \
    > "$work/compile.log" 2>&1; then
  if [ "$netlist" -eq 0 ]; then
    cat "$work/compile.log"
  else
    tail -n 40 "$work/compile.log"
  fi
  echo "FAIL: Icarus could not compile $source_name"
  exit 1
fi

vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -qx PASS "$work/run.log"; then
  [ "$status" -ne 0 ] && echo "FAIL: vvp exited with $status"
  exit 1
fi
