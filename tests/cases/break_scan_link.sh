#!/usr/bin/env bash
# ============================================================================
# break_scan_link.sh : netlist copy with one scan input left open
# ============================================================================
set -euo pipefail

netlist=$1
chains=$2
chain=$3
position=$4
output=$5

target=$(awk -v c="$chain" -v p="$position" '$1 == c && $2 == p { print $3 }' "$chains")
[ -n "$target" ] || { echo "no flop at chain $chain position $position"; exit 1; }

mkdir -p "$(dirname "$output")"
name="\\$target" awk '
  $2 == ENVIRON["name"] && $1 ~ /^SDFH/ { inside = 1 }
  inside && sub(/\.SI\([^)]*\)/, ".SI()") { inside = 0 }
  { print }
' "$netlist" > "$output"

if cmp -s "$netlist" "$output"; then
  echo "$target has no SI connection to open"
  exit 1
fi
echo "chain $chain position $position: SI of $target left open"
