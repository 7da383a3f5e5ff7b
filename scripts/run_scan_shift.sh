#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : scan shift simulation of a final netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

work=$1
netlist=$2
chains=$3
slice_netlist=${4:-}
slice_chains=${5:-}
mkdir -p "$work"

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$netlist" $slice_netlist; do
  [ -s "$file" ] || fail "no netlist at $file"
done
for file in "$chains" $slice_chains; do
  [ -s "$file" ] || fail "no chain report at $file"
done

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Flop count of each chain in one report, as "chain count" lines. Positions
# must run from 0 without a gap, and any other line is refused.
count_chains() {
  awk '
    /^#/ || /^chain +position/ || NF == 0 { next }
    NF == 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ {
      if ($2 != count[$1]) { printf "FAIL: %s line %d: position %s, expected %d\n", FILENAME, FNR, $2, count[$1]; bad = 1; exit }
      count[$1]++
      next
    }
    { printf "FAIL: %s line %d unparsed: %s\n", FILENAME, FNR, $0; bad = 1; exit }
    END { if (!bad) for (chain in count) print chain, count[chain] }
  ' "$1" | sort -n
}

slice_counts=$(count_chains "${slice_chains:-$chains}")
grep -q '^FAIL' <<< "$slice_counts" && fail "${slice_counts#FAIL: }"

if [ -z "$slice_netlist" ]; then
  top=0
  chain_count=2
  echo "$slice_counts" > "$work/lengths.txt"
else
  top=1
  chain_count=12
  top_counts=$(count_chains "$chains")
  grep -q '^FAIL' <<< "$top_counts" && fail "${top_counts#FAIL: }"
  # Chains 0 to 7 pass through the slices, two a slice in the order nw, ne,
  # sw, se, and each enters the slice chain of the same parity
  for chain in $(seq 0 11); do
    own=$(awk -v c="$chain" '$1 == c { print $2 }' <<< "$top_counts")
    inner=0
    [ "$chain" -lt 8 ] && inner=$(awk -v c=$((chain % 2)) '$1 == c { print $2 }' <<< "$slice_counts")
    echo "$chain $(( ${own:-0} + ${inner:-0} ))"
  done > "$work/lengths.txt"
fi

for chain in $(seq 0 $((chain_count - 1))); do
  length=$(awk -v c="$chain" '$1 == c { print $2 }' "$work/lengths.txt")
  [ "${length:-0}" -gt 0 ] || fail "chain $chain has no flops in the chain reports"
done
[ "$(wc -l < "$work/lengths.txt")" -eq "$chain_count" ] || fail "the chain reports give chains beyond 0 to $((chain_count - 1))"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys builds each cell from its Liberty function. The clock gate has none
# and comes from sim/cells, and taps, fill and decap are dropped from the
# netlists, because they have neither pins nor a model.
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

sources=()
for file in "$netlist" $slice_netlist; do
  stripped=$work/$(basename "$(dirname "$file")")_$(basename "$file")
  grep -Ev '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* +[^ ]+ +\(\);\s*$' "$file" > "$stripped"
  sources+=("$stripped")
done

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift -P scan_shift.TOP=$top \
    "$work/cells.v" sim/cells/ICGx1_ASAP7_75t_R.v sim/macros/*.v "${sources[@]}" scripts/scan_shift.sv \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "Icarus could not compile $netlist"
fi

vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -qx PASS "$work/run.log" || exit 1
