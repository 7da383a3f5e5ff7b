# ============================================================================
# scan.tcl : slice scan chains stitched by location
# ============================================================================

set stage_input 4_place.odb
source [file dirname [info script]]/load.tcl

check_constrained

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm core_clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by core_clk, so it cannot share a chain"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] == 0} {
  error "no scan flops found"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are split at the median x, chain 0 taking the west half. Each
# chain runs through bands of 4.32 um, starting at the bottom band next to
# the scan pins and turning at the end of every band.
set band [expr {round(4.32 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set by_x [lsort -integer -index 0 $flops]
set half [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]

set chains {}
foreach flops_in_half $halves chain {0 1} {
  set keyed {}
  foreach flop $flops_in_half {
    lassign $flop x y inst
    set row [expr {($y - $core_bottom) / $band}]
    set westward [expr {($row % 2 == 0) == ($chain == 0)}]
    lappend keyed [list $row [expr {$westward ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each buffer is dropped at its pin and legalized with the rest below
proc place_at_pin {inst bterm} {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop shifts in the inverse of the state of the
# flop before it, and the chains invert.
foreach ordered $chains chain {0 1} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $previous
  place_at_pin $input_buffer $scan_in

  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low through a buffer, which is kept as the port
  # buffer. Its tie cell goes once nothing else uses it.
  set output_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  place_at_pin $output_buffer $scan_out

  set tie_loads 0
  set tie_cell ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_cell [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0 && $tie_cell ne "" && [string match TIELO* [[$tie_cell getMaster] getName]]} {
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
  puts "chain $chain: [llength $ordered] flops"
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_constrained

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

# Each chain is walked back from its scan_out through SI, and must reach
# scan_in through exactly the flops of its list.
foreach ordered $chains chain {0 1} {
  set net [[[$block findBTerm "scan_out\[$chain\]"] getNet] getName]
  set walked {}
  set net [$block findNet $net]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
      error "chain $chain: [$net getName] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set walked [linsert $walked 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$walked ne $ordered} {
    error "chain $chain: walked [llength $walked] flops from scan_out, expected [llength $ordered] in order"
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report "# SI of each flop takes QN of the one before, so each position holds the inverse of the previous."
puts $report [format "%-5s %-8s %s" chain position instance]
set wire_length {0 0}
foreach ordered $chains chain {0 1} {
  set position 0
  set length 0
  set last ""
  foreach flop $ordered {
    puts $report [format "%-5d %-8d %s" $chain $position [string map {\\ ""} [$flop getName]]]
    lassign [$flop getLocation] x y
    if {$last ne ""} {
      set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
    incr position
  }
  lset wire_length $chain [expr {$length / double($dbu)}]
}
close $report

estimate_parasitics -placement
set summary [list \
  "rfa_slice after scan stitching, SS corner, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-22s %9d" "chain 0 flops" [llength [lindex $chains 0]]] \
  [format "%-22s %9d" "chain 1 flops" [llength [lindex $chains 1]]] \
  [format "%-22s %9.0f um" "chain 0 flop to flop" [lindex $wire_length 0]] \
  [format "%-22s %9.0f um" "chain 1 flop to flop" [lindex $wire_length 1]] \
  [format "%-22s %9.1f ps" "setup slack" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "%-22s %9.1f ps" "hold slack" [expr {1e12 * [sta::worst_slack_cmd min]}]] \
  [format "%-22s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]]
puts [join $summary \n]
set report [open $build/reports/5_scan_summary.txt w]
puts $report [join $summary \n]
close $report

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/5_scan.odb
puts "5_scan: [expr {[clock seconds] - $stage_start}] s"
