# ============================================================================
# scan.tcl : top scan chains stitched by location
# ============================================================================

set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)
set stage_start [clock seconds]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(TOP_SLOW_LIBS) {
  read_liberty $library
}
read_db $build/4_place.odb
read_sdc $::env(TOP_SDC_FUNC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)
source [file dirname [info script]]/../common/scan_stitch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

# The clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set flops {core_clk {} fabric_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock, which has no chain"
  }
  dict lappend flops $clock $inst
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A synchronizer's first stage shifts only into its own second stage, so
# that it feeds nothing but the next stage in either mode. The second stage
# is found through the inverter that synthesis puts between the two.
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match *_sync/stage1* [$inst getName]]} continue
  set next ""
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      set next $cell
    } elseif {[$cell findITerm Y] ne "NULL"} {
      foreach deeper [[[$cell findITerm Y] getNet] getITerms] {
        if {[$deeper isInputSignal] && [string match SDFH* [[[$deeper getInst] getMaster] getName]]} {
          set next [$deeper getInst]
        }
      }
    }
  }
  if {$next eq ""} {
    error "[$inst getName] feeds no second stage"
  }
  dict set second_stage $inst $next
}
set paired [dict values $second_stage]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# core_clk is split at its x terciles into chains 8, 9 and 10 from west to
# east, and fabric_clk makes chain 11. Each chain runs through bands of
# 4.32 um from the bottom of the spine, turning at the end of every band.
set band        [expr {round(4.32 * $dbu)}]
set spine_floor 1e12
foreach row [$block getRows] {
  set spine_floor [expr {min($spine_floor, [[$row getBBox] yMin])}]
}

proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int(($y - $::spine_floor) / $::band)}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $entry 2]
    if {$inst in $::paired} continue
    lappend ordered $inst
    if {[dict exists $::second_stage $inst]} {
      lappend ordered [dict get $::second_stage $inst]
    }
  }
  return $ordered
}

set by_x {}
foreach inst [dict get $flops core_clk] {
  lassign [$inst getLocation] x y
  lappend by_x [list $x $inst]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set third [expr {([llength $by_x] + 2) / 3}]

set chains [dict create \
  8  [serpentine [lrange $by_x 0 [expr {$third - 1}]]] \
  9  [serpentine [lrange $by_x $third [expr {2 * $third - 1}]]] \
  10 [serpentine [lrange $by_x [expr {2 * $third}] end]] \
  11 [serpentine [dict get $flops fabric_clk]]]

# A second stage goes with its first stage even where the two fall in
# different terciles, and the count shows that no flop was lost or doubled
set stitched 0
dict for {chain ordered} $chains {
  incr stitched [llength $ordered]
}
set scan_flops [expr {[llength [dict get $flops core_clk]] + [llength [dict get $flops fabric_clk]]}]
if {$stitched != $scan_flops} {
  error "$stitched flops in the chains against $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

dict for {chain ordered} $chains {
  stitch_chain $chain $ordered
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

# The clock nets stay with the tree builder
estimate_parasitics -placement
set_dont_touch [get_nets {core_clk fabric_clk}]
repair_design -max_wire_length 150 -slew_margin 20
unset_dont_touch [get_nets {core_clk fabric_clk}]
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

# Every flop of a chain must be on the chain's clock, and no chain may end on
# a synchronizer's first stage
proc check_chain_clock {chain clock flop} {
  if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} {
    error "chain $chain: [$flop getName] is not clocked by $clock"
  }
}

dict for {chain ordered} $chains {
  set clock [expr {$chain == 11 ? "fabric_clk" : "core_clk"}]
  check_chain $chain $ordered [list check_chain_clock $chain $clock]
  if {[string match *_sync/stage1* [[lindex $ordered end] getName]]} {
    error "chain $chain ends on a synchronizer's first stage"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The row merge cluster stands by the west port
source [file dirname [info script]]/../common/spare_cells.tcl
place_spare_cells {
  req_table       {u_req_in u_ref_table}        {}
  clamp           {u_clamp}                     {}
  split_translate {u_split u_translate}         {}
  steer_order     {u_steer u_order_fifo}        {}
  row_merge       {u_row_merge}                 40
  miss_arb        {u_miss_arb}                  {}
  axi_rob         {u_axi_rd u_rob}              {}
  station_north   {u_coef_station_north}        {}
  station_south   {u_coef_station_south}        {}
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build/reports
set wire_length [write_chain_report $build/reports/scan_chains.txt $chains]

estimate_parasitics -placement
set summary [list "uyuni_rfa after scan stitching, SS corner, placement parasitics" ""]
dict for {chain ordered} $chains {
  lappend summary [format "chain %-3d %-12s %6d flops %7.0f um flop to flop" $chain \
    [expr {$chain == 11 ? "fabric_clk" : "core_clk"}] [llength $ordered] [dict get $wire_length $chain]]
}
lappend summary "" \
  [format "%-22s %9.1f ps" "setup slack" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "%-22s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]
puts [join $summary \n]
set report [open $build/reports/5_scan_summary.txt w]
puts $report [join $summary \n]
close $report

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/5_scan.odb
