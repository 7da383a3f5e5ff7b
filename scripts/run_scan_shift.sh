#!/usr/bin/env bash
# ============================================================================
# run_scan_shift.sh : flop count and scan shift of a final netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*"
  exit 1
}

count_only=0
if [ "${1:-}" = --count-only ]; then
  count_only=1
  shift
fi
[ $# -eq 4 ] || [ $# -eq 6 ] \
  || fail "usage: run_scan_shift.sh [--count-only] work netlist chains exceptions [slice_netlist slice_chains]"

work=$1
netlist=$2
chains=$3
exceptions=$4
slice_netlist=${5:-}
slice_chains=${6:-}
mkdir -p "$work" || fail "cannot make $work"

for file in "$netlist" $slice_netlist; do
  [ -s "$file" ] || fail "no netlist at $file"
done
for file in "$chains" $slice_chains; do
  [ -s "$file" ] || fail "no chain report at $file"
done
[ -f "$exceptions" ] && [ -r "$exceptions" ] || fail "no exception list at $exceptions"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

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

own_counts=$(count_chains "$chains")
grep -q '^FAIL' <<< "$own_counts" && fail "${own_counts#FAIL: }"
slice_counts=$own_counts
if [ -n "$slice_netlist" ]; then
  slice_counts=$(count_chains "$slice_chains")
  grep -q '^FAIL' <<< "$slice_counts" && fail "${slice_counts#FAIL: }"
fi

if [ -z "$slice_netlist" ]; then
  top=0
  chain_count=2
  echo "$slice_counts" > "$work/lengths.txt"
else
  top=1
  chain_count=12
  # Chains 0 to 7 pass through the slices, two a slice in the order nw, ne,
  # sw, se, and each enters the slice chain of the same parity
  for chain in $(seq 0 11); do
    own=$(awk -v c="$chain" '$1 == c { print $2 }' <<< "$own_counts")
    inner=0
    [ "$chain" -lt 8 ] && inner=$(awk -v c=$((chain % 2)) '$1 == c { print $2 }' <<< "$slice_counts")
    echo "$chain $(( ${own:-0} + ${inner:-0} ))"
  done > "$work/lengths.txt"
fi

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
lef_dir=$FLOW_HOME/platforms/asap7/lef

read_liberty() {
  local lib
  for lib in "$lib_dir"/*_TT_*.lib* "$lib_dir"/fake*.lib; do
    gzip -cdf "$lib" || return 1
  done
}

read_liberty | awk '
  /^[ \t]*cell[ \t]*\(/ {
    cell = $0
    sub(/^[ \t]*cell[ \t]*\([ \t]*"?/, "", cell)
    sub(/"?[ \t]*\).*$/, "", cell)
    if (!(cell in kind)) kind[cell] = "cell"
    next
  }
  cell != "" && /^[ \t]*(ff|latch|ff_bank|latch_bank)[ \t]*\(/ { kind[cell] = "sequential" }
  END { for (cell in kind) print cell, kind[cell] }
' > "$work/liberty_cells.txt" || fail "cannot read the Liberty files in $lib_dir"
grep -q ' sequential$' "$work/liberty_cells.txt" && grep -q ' cell$' "$work/liberty_cells.txt" \
  || fail "no sequential or no other cell found in the Liberty files of $lib_dir"

cat "$lef_dir"/*.lef | awk '
  $1 == "MACRO" { macro = $2; next }
  $1 == "CLASS" && macro != "" { print macro, ($2 == "BLOCK" ? "block" : "cell"); macro = "" }
' > "$work/lef_macros.txt" || fail "cannot read the LEF files in $lef_dir"
grep -q ' block$' "$work/lef_macros.txt" || fail "no macro found in the LEF files of $lef_dir"

slice_module=""
if [ -n "$slice_netlist" ]; then
  slice_module=$(awk '$1 == "module" { sub(/\(.*$/, "", $2); print $2; exit }' "$slice_netlist")
  [ -n "$slice_module" ] || fail "no module in $slice_netlist"
fi

# A macro stays a macro whatever its Liberty says, and a Liberty ff or latch
# makes a sequential cell of a LEF core cell
{
  cat "$work/liberty_cells.txt" "$work/lef_macros.txt"
  if [ -n "$slice_module" ]; then
    echo "$slice_module block"
  fi
} | awk '
  { rank = ($2 == "block") ? 3 : ($2 == "sequential") ? 2 : 1 }
  rank > best[$1] { best[$1] = rank; kind[$1] = $2 }
  END { for (master in kind) print master, kind[master] }
' | sort > "$work/masters.txt" || fail "cannot class the masters"

# ----------------------------------------------------------------------------
# Flop count
# ----------------------------------------------------------------------------

# Each flop of the netlist must be on a chain or match an exception. A flop
# is an instance of a Liberty cell with an ff or latch group, or of any
# master of the DFF, SDF, DHL, DLL or ASYNC families, so that a flop of a
# library not read here still counts. Exceptions take * and ? as wildcards
# only, since brackets in instance names are bus indices.
count_flops() {
  awk -v masters="$work/masters.txt" -v chains="$chains" -v exceptions="$exceptions" -v netlist="$netlist" '
    function glob(pattern, text,    p, t, np, nt, star, mark, c) {
      np = length(pattern)
      nt = length(text)
      p = 1
      t = 1
      star = 0
      while (t <= nt) {
        c = substr(pattern, p, 1)
        if (p <= np && c == "*") { star = p; mark = t; p++ }
        else if (p <= np && (c == "?" || c == substr(text, t, 1))) { p++; t++ }
        else if (star) { p = star + 1; t = ++mark }
        else return 0
      }
      while (p <= np && substr(pattern, p, 1) == "*") p++
      return p > np
    }

    function problem(message) {
      problems[++problem_count] = "FAIL: " message
    }

    function unparsed() {
      if (++unparsed_count <= 5) problem(sprintf("%s line %d unparsed: %s", FILENAME, FNR, $0))
    }

    function statement(what) {
      inside = ($0 ~ /;[ \t]*$/) ? "" : what
    }

    # Net change of open concatenation braces on a line, outside escaped names
    function braces(text) {
      gsub(/\\[^ \t]+/, "", text)
      return gsub(/\{/, "", text) - gsub(/\}/, "", text)
    }

    function instance(master, name) {
      sub(/^\\/, "", name)
      if (name in master_of) {
        problem(sprintf("%s names two instances of %s", name, netlist))
        return
      }
      master_of[name] = master
      if (kind[master] == "block") {
        if (!(master in macro_instances)) macro_order[++macro_masters] = master
        macro_instances[master]++
      } else if (master ~ /^(DFF|SDF|DHL|DLL|ASYNC)/ || kind[master] == "sequential") {
        flops[++flop_count] = name
        is_flop[name] = 1
        if (!(master in flop_instances)) flop_order[++flop_masters] = master
        flop_instances[master]++
        if (master ~ /^SDF/) scan_count++
      } else if (kind[master] != "cell") {
        if (!(master in unknown_instances)) unknown_order[++unknown_masters] = master
        unknown_instances[master]++
      }
    }

    # Master classes
    FILENAME == masters { kind[$1] = $2; next }

    # Chain report
    FILENAME == chains {
      if (/^#/ || /^chain +position/ || NF == 0) next
      if ($3 in chain_of) {
        problem(sprintf("%s is on chain %s and again on chain %s position %s", $3, chain_of[$3], $1, $2))
        next
      }
      chain_of[$3] = $1 " position " $2
      chain_order[++chain_entries] = $3
      next
    }

    # Exception list
    FILENAME == exceptions {
      sub(/\r$/, "")
      sub(/(^|[ \t])#.*$/, "")
      if (NF == 0) next
      pattern = $1
      reason = $0
      sub(/^[ \t]*[^ \t]+[ \t]*/, "", reason)
      sub(/[ \t]+$/, "", reason)
      if (reason == "") {
        problem(sprintf("%s line %d: %s gives no reason", FILENAME, FNR, pattern))
      } else if (pattern in listed) {
        problem(sprintf("%s line %d: %s is listed twice", FILENAME, FNR, pattern))
      } else {
        listed[pattern] = ++exception_count
        exception_pattern[exception_count] = pattern
        exception_reason[exception_count] = reason
        exception_glob[exception_count] = (pattern ~ /[*?]/)
      }
      next
    }

    # Netlist statements
    FILENAME == netlist {
      sub(/\r$/, "")
      if (inside != "") {
        if (inside == "instance") {
          if (depth == 0 && $0 !~ /^[ \t]*\./) unparsed()
          depth += braces($0)
        }
        if ($0 ~ /;[ \t]*$/) inside = ""
        next
      }
      if (NF == 0 || $1 ~ /^\/\//) next
      if ($0 ~ /^[ \t]*endmodule[ \t]*$/) {
        ended++
        next
      }
      if ($1 == "module") {
        modules++
        module_name = $2
        sub(/\(.*$/, "", module_name)
        statement("header")
        next
      }
      if ($1 ~ /^(input|output|inout|wire|assign|supply0|supply1|tri)$/) {
        statement("declaration")
        next
      }
      if (NF >= 3 && $1 ~ /^[A-Za-z_][A-Za-z0-9_$]*$/ && $2 ~ /^(\\[^ \t]+|[A-Za-z_][A-Za-z0-9_$]*)$/ && $3 ~ /^\(/) {
        statement("instance")
        depth = braces($0)
        instance($1, $2)
        next
      }
      unparsed()
      next
    }

    { problem(sprintf("%s was not expected as an input", FILENAME)); exit }

    END {
      # Netlist shape
      if (modules != 1 || ended != 1) {
        problem(sprintf("%s is not one whole flat module: %d module and %d endmodule lines", netlist, modules, ended))
      }
      if (inside != "") problem(sprintf("%s ends inside a statement", netlist))
      if (unparsed_count > 5) problem(sprintf("%s has %d unparsed lines in all", netlist, unparsed_count))

      # A netlist not read whole would fail every chain entry past the break
      if (modules != 1 || ended != 1 || inside != "" || unparsed_count > 0) {
        for (i = 1; i <= problem_count; i++) print problems[i]
        print "FAIL: the flops of " netlist " are not compared, since it was not read whole"
        exit 1
      }

      # Masters in no library
      for (i = 1; i <= unknown_masters; i++) {
        master = unknown_order[i]
        problem(sprintf("master %s (%d instances) is in no Liberty or LEF file", master, unknown_instances[master]))
      }

      # Chain entries
      for (i = 1; i <= chain_entries; i++) {
        name = chain_order[i]
        if (!(name in master_of)) {
          problem(sprintf("chain %s names %s, which is no instance of %s", chain_of[name], name, netlist))
        } else if (!(name in is_flop)) {
          problem(sprintf("chain %s names %s, an instance of %s and not a flop", chain_of[name], name, master_of[name]))
        }
      }

      # Flops off the chains
      for (i = 1; i <= flop_count; i++) {
        name = flops[i]
        if (name in chain_of) {
          on_chains++
          continue
        }
        matched = 0
        for (e = 1; e <= exception_count; e++) {
          if (exception_glob[e] ? glob(exception_pattern[e], name) : exception_pattern[e] == name) {
            used[e]++
            if (!matched) matched = e
          }
        }
        if (matched) {
          entry = (exception_pattern[matched] == name) ? "" : " (" exception_pattern[matched] ")"
          excepted[++excepted_count] = sprintf("excepted    %s%s  %s: %s", name, entry, master_of[name], exception_reason[matched])
        } else {
          unlisted++
          problem(sprintf("flop %s (%s) is on no chain and not in %s", name, master_of[name], exceptions))
        }
      }
      for (e = 1; e <= exception_count; e++) {
        if (!used[e]) problem(sprintf("exception %s matches no flop off the chains, it is stale", exception_pattern[e]))
      }

      # Report
      printf "netlist     %s\nchains      %s\nexceptions  %s\n\n", netlist, chains, exceptions
      printf "%-12s %7s %11s %10s %9s %9s\n", "level", "flops", "scan flops", "on chains", "excepted", "unlisted"
      printf "%-12s %7d %11d %10d %9d %9d\n\n", module_name, flop_count, scan_count, on_chains, excepted_count, unlisted
      line = ""
      for (i = 1; i <= flop_masters; i++) line = line (i > 1 ? ", " : "") flop_instances[flop_order[i]] " " flop_order[i]
      printf "flops       %s\n", (line == "" ? "none" : line)
      line = ""
      for (i = 1; i <= macro_masters; i++) line = line (i > 1 ? ", " : "") macro_instances[macro_order[i]] " " macro_order[i]
      printf "macros      %s\n", (line == "" ? "none" : line)
      for (i = 1; i <= excepted_count; i++) print excepted[i]
      for (i = 1; i <= problem_count; i++) print problems[i]
      if (problem_count == 0) print "PASS"
      exit (problem_count > 0)
    }
  ' "$work/masters.txt" "$chains" "$exceptions" "$netlist"
}

count_flops > "$work/flop_counts.txt"
count_status=$?
cat "$work/flop_counts.txt"
count_passed=0
[ "$count_status" -eq 0 ] && [ "$(tail -1 "$work/flop_counts.txt")" = PASS ] && count_passed=1

if [ "$count_only" -eq 1 ]; then
  [ "$count_passed" -eq 1 ] || fail "flop count of $netlist, see $work/flop_counts.txt"
  exit 0
fi
echo

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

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
    "$work/cells.v" sim/cells/icg_asap7.v sim/macros/*.v "${sources[@]}" scripts/scan_shift.sv \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "Icarus could not compile $netlist"
fi

vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.txt" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "$count_passed" -eq 1 ] || fail "flop count of $netlist, see $work/flop_counts.txt"
grep -qx PASS "$work/run.log" || exit 1
