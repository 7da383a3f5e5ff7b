# ============================================================================
# eco.tcl : release 2.1 logic, scan and spares on release 1.2
# ============================================================================

set stage_input 0_start.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../uyuni_rfa/corners.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/../common/eco_figures.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}

# ----------------------------------------------------------------------------
# Timing of the release
# ----------------------------------------------------------------------------

annotate $::env(ECO_START_SPEF)
set before [figures]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# A reference names a new net, the net on a pin of the layout, the net of a
# port, or the clock leaf of a register of the layout
proc reference_net {reference} {
  lassign $reference kind first second third
  switch $kind {
    net {
      set net [$::block findNet $first]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "the layout has no $first"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$second\[$third\]"]
      }
      if {$iterm eq "NULL"} {
        error "$first has no pin $second"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm "$first\[$second\]"]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $first]
      }
      if {$bterm eq "NULL"} {
        error "no port $first"
      }
      set net [$bterm getNet]
    }
    clock {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "the layout has no $first"
      }
      set net [[$inst findITerm CLK] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# Fill makes room for the new cells, and the global router follows every
# change from here on
remove_fillers
global_route -start_incremental

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# Gates of the layout that drive nothing before the patch stay, so that only
# logic that the patch leaves without loads is removed
set dead_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock] && [drives_nothing $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch

set added {}
set reconnected {}
set siblings {}
set scan_flops {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set kind [lindex $line 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    register -
    gate {
      lassign $line kind name master_name pins
      # A new register is built as the scan flop of the same drive and
      # threshold voltage, as the scan stage did for the rest of the top
      if {$kind eq "register" && [regsub {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} $master_name {SDFH\1} master_name]} {
        lappend scan_flops $name
      }
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "$master_name has no pin $pin"
        }
        $iterm connect [reference_net $reference]
        if {[lindex $reference 0] eq "clock"} {
          dict set siblings $name [lindex $reference 1]
        }
      }
    }
    reconnect {
      lassign $line kind name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no $name"
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [reference_net $reference]
      lappend reconnected $name
    }
    move_loads {
      lassign $line kind from to
      set old_net [reference_net $from]
      set new_net [reference_net $to]
      if {[llength [$old_net getBTerms]] > 0} {
        error "[$old_net getName] reaches a port"
      }
      set moved 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $added [$iterm getInst]] >= 0} continue
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
      if {$moved == 0} {
        error "[$old_net getName] has no load to move"
      }
      lappend reconnected [$old_net getName]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
puts "ECO: [llength $added] cells added, [llength $reconnected] register inputs and nets reconnected"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates of the layout that drive nothing now are removed, repeatedly, with
# the nets that they leave without pins
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    if {[dict exists $dead_before [$inst getName]] || ![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
puts "ECO: [llength $removed] gates of the layout removed as dead"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean place of the cells of the layout on its
# nets, and cells tied only to new cells take the mean of those, in a few
# rounds. A register with no placed neighbour starts at its clock sibling.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
proc neighbour_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed [$neighbour getName]]} {
        lappend places [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $places
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
foreach round {1 2 3 4} {
  foreach inst $added {
    set places [neighbour_places $inst $placed]
    if {[llength $places] == 0 && [dict exists $siblings [$inst getName]]} {
      lappend places [[$block findInst [dict get $siblings [$inst getName]]] getLocation]
    }
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    dict set placed [$inst getName] [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# A new register is clocked from the leaf of the nearest register of the
# layout on the same tree as its sibling, and a leaf takes at most four new
# registers, so that no leaf's load grows much
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    dict lappend leaves $tree [list [$inst getLocation] $net]
  }
}
set leaf_load {}
dict for {name sibling} $siblings {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [[$iterm getNet] getName] -> tree]} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach entry [dict get $leaves $tree] {
    lassign $entry place net
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= 4} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    error "no clock leaf of $tree has room for $name"
  }
  set net [lindex $best 1]
  $iterm disconnect
  $iterm connect $net
  dict incr leaf_load [$net getName]
}
puts "ECO: [dict size $siblings] new registers on [dict size $leaf_load] clock leaves"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The tree builder gave clknet_leaf_15_fabric_clk a cluster whose buffer
# stands by its eastern loads, so five registers 15 to 19 um west of it sat
# at the end of 66 um of M2 and M3 and set the top's clock slew at TT
# (53.7 ps). They move to the leaves of the same branch that stand beside
# them. No cell moves.
set far_loads {
  {u_clear_fabric/state\[1\]$_DFF_P_}     clknet_leaf_0_fabric_clk
  {u_rob/issue_binary\[4\]$_SDFFE_PP0P_}  clknet_leaf_0_fabric_clk
  {u_rob/issue_binary\[3\]$_SDFFE_PP0P_}  clknet_leaf_0_fabric_clk
  {u_rob/issue_binary\[2\]$_SDFFE_PP0P_}  clknet_leaf_1_fabric_clk
  {u_rob/issue_binary\[0\]$_SDFFE_PP0P_}  clknet_leaf_1_fabric_clk
}
foreach {name leaf} $far_loads {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no $name"
  }
  set iterm [$inst findITerm CLK]
  if {[[$iterm getNet] getName] ne "clknet_leaf_15_fabric_clk"} {
    error "$name is not on clknet_leaf_15_fabric_clk"
  }
  $iterm disconnect
  $iterm connect [$block findNet $leaf]
}

# Only new cells may move: every cell of the layout is locked for the
# legalization and freed after it
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/scan_stitch.tcl

# Flops of a chain in shift order, walked back from its scan_out through SI
# and any buffer on the way
proc chain_flops {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
      error "chain $chain: [$net getName] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set flops [linsert $flops 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $flops
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Cheapest link of a chain for a new flop, as {cost index}: the flop goes
# between the flops at index and index + 1. A synchronizer's first stage
# keeps its own second stage as its only follower.
proc cheapest_link {flops flop} {
  set best {}
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set before [lindex $flops $index]
    set after  [lindex $flops [expr {$index + 1}]]
    if {[string match *_sync/stage1* [$before getName]]} continue
    set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $index]
    }
  }
  return $best
}

set stitched_chains {8 9 10}
set chains {}
foreach chain {8 9 10 11} {
  dict set chains $chain [chain_flops $chain]
}

# Each new flop goes into a core_clk chain near where it stands, with the
# lengths of the three chains kept within one flop of each other. Every way
# of handing out the odd flops is tried, each filled by regret (the flop
# that loses most by waiting chooses first), and the cheapest is kept.
set new_flops {}
foreach name $scan_flops {
  set flop [$block findInst $name]
  if {![string match *core_clk* [[[$flop findITerm CLK] getNet] getName]]} {
    error "$name is not on the core_clk tree"
  }
  lappend new_flops $flop
}
set total [llength $new_flops]
foreach chain $stitched_chains {
  incr total [llength [dict get $chains $chain]]
}
set costs {}
foreach flop $new_flops {
  foreach chain $stitched_chains {
    dict set costs [$flop getName] $chain [lindex [cheapest_link [dict get $chains $chain] $flop] 0]
  }
}
set shortest [expr {$total / [llength $stitched_chains]}]
set odd      [expr {$total % [llength $stitched_chains]}]
set best_plan {}
foreach longer {{} 8 9 10 {8 9} {8 10} {9 10}} {
  if {[llength $longer] != $odd} continue
  set room {}
  set feasible 1
  foreach chain $stitched_chains {
    set length [expr {$shortest + ($chain in $longer ? 1 : 0)}]
    dict set room $chain [expr {$length - [llength [dict get $chains $chain]]}]
    if {[dict get $room $chain] < 0} {
      set feasible 0
    }
  }
  if {!$feasible} continue
  set plan {}
  set plan_cost 0
  set waiting $new_flops
  while {[llength $waiting] > 0} {
    set pick {}
    foreach flop $waiting {
      set open {}
      foreach chain $stitched_chains {
        if {[dict get $room $chain] > 0} {
          lappend open [list [dict get $costs [$flop getName] $chain] $chain]
        }
      }
      set open [lsort -integer -index 0 $open]
      set regret [expr {[llength $open] > 1 ? [lindex $open 1 0] - [lindex $open 0 0] : 1e12}]
      if {$pick eq {} || $regret > [lindex $pick 0]} {
        set pick [list $regret $flop [lindex $open 0 1] [lindex $open 0 0]]
      }
    }
    lassign $pick regret flop chain cost
    dict lappend plan $chain $flop
    dict incr room $chain -1
    incr plan_cost $cost
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
  }
  if {$best_plan eq {} || $plan_cost < [lindex $best_plan 0]} {
    set best_plan [list $plan_cost $plan]
  }
}
if {$best_plan eq {}} {
  error "no way to keep the core_clk chains within one flop of each other"
}

# A flop takes the scan input of the flop after it, and that flop then takes
# the new flop's QN. Its scan enable is the net of the flop before it.
set scan_links {}
dict for {chain flops} [lindex $best_plan 1] {
  foreach flop $flops {
    set ordered [dict get $chains $chain]
    set index [lindex [cheapest_link $ordered $flop] 1]
    set upstream [lindex $ordered $index]
    set downstream [lindex $ordered [expr {$index + 1}]]
    set scan_net [[$downstream findITerm SI] getNet]
    [$downstream findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_net
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    [$downstream findITerm SI] connect [$output getNet]
    [$flop findITerm SE] connect [[$upstream findITerm SE] getNet]
    dict set chains $chain [linsert $ordered [expr {$index + 1}] $flop]
    lappend scan_links "$chain [$upstream getName] [$flop getName] [$downstream getName]"
  }
}
dict for {chain flops} $chains {
  check_chain $chain $flops
}
set wire_length [write_chain_report $build/reports/scan_chains.txt $chains]
set lengths {}
dict for {chain flops} $chains {
  lappend lengths "$chain:[llength $flops]"
}
puts "ECO: [llength $new_flops] scan flops stitched, chain lengths $lengths"
set chain_lengths [join [lmap stitched $stitched_chains {llength [dict get $chains $stitched]}] /]

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The nets of the layout keep their extracted parasitics, and new nets have
# only their pins' load here. Repair works to the limits and to a 5 ps hold
# margin, so that the layout's own paths, all of which met sign-off, are
# left alone unless a new load reaches them. Setup is not repaired, because
# repair_timing resized 229 cells of the layout on paths that the ECO never
# touched (trial of this stage); the new logic keeps the structure of the
# gates it copies.
repair_design
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A cluster stands beside each unit where logic sits, at the mean place of
# the unit's cells (for the row merge, of those by the west port). Its mix is
# drawn from the top's own netlist. A tie cell holds every input low, the
# outputs stay open, and the names start with spare_ so that a later
# metal-only ECO finds them.
set spare_clusters {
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
set spare_mix {
  inv1   INVx1_ASAP7_75t_R    2
  inv3   INVx3_ASAP7_75t_R    2
  buf2   BUFx2_ASAP7_75t_R    2
  buf4   BUFx4f_ASAP7_75t_L   2
  nand2  NAND2x1_ASAP7_75t_R  3
  nor2   NOR2x1_ASAP7_75t_R   3
  aoi21  AOI21x1_ASAP7_75t_R  2
  oai21  OAI21x1_ASAP7_75t_R  2
  xor2   XOR2x2_ASAP7_75t_R   1
  sdfh   SDFHx1_ASAP7_75t_L   1
  tiehi  TIEHIx1_ASAP7_75t_L  1
}

set spares {}
foreach {cluster units west_of} $spare_clusters {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![regexp {^([^/]+)/} [$inst getName] -> unit] || $unit ni $units} continue
    lassign [$inst getLocation] x y
    if {$west_of ne {} && $x > $west_of * $dbu} continue
    incr count
    incr sum_x $x
    incr sum_y $y
  }
  if {$count == 0} {
    error "spare cluster $cluster: no cell of $units"
  }
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tielo]
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {kind master_name copies} $spare_mix {
    for {set index 0} {$index < $copies} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  # Started in a small block around the center, and legalized below
  set slot 0
  foreach inst $members {
    set x [expr {$center_x + (($slot % 6) - 3) * round(1.5 * $dbu)}]
    set y [expr {$center_y + (($slot / 6) - 2) * round(0.27 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr slot
  }
  dict set spares $cluster $members
}

# Spares take free sites with every other cell locked
set locked {}
set spare_cells [concat {*}[dict values $spares]]
set spare_names {}
foreach inst $spare_cells {
  dict set spare_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $spare_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $spare_cells] spare cells in [dict size $spares] clusters"

fill_gaps

# Spares are held from repair in a later ECO, but only once their supply
# pins are connected, because global_connect skips a dont_touch cell
# (ODB-0383).
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO nets changed: [dict size $touched]"

global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

dict for {name net} [route_until_clean $build/reports/eco_drc.rpt] {
  dict set touched $name $net
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

write_extracted_layout
set after [figures]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations [drc_violations $build/reports/eco_drc.rpt]

report_worst_paths

# Cells of the start and of the result, by name and master
set final_cells {}
foreach inst [$block getInsts] {
  dict set final_cells [$inst getName] [[$inst getMaster] getName]
}
set counts {added 0 removed 0 resized 0 fill_added 0 fill_removed 0}
set lists {added {} removed {} resized {}}
dict for {name master} $final_cells {
  set fill [string match FILLER_* $name]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} {
      dict lappend lists added "$name $master"
    }
  } elseif {[dict get $start_cells $name] ne $master && !$fill} {
    dict incr counts resized
    dict lappend lists resized "$name [dict get $start_cells $name] $master"
  }
}
dict for {name master} $start_cells {
  if {![dict exists $final_cells $name]} {
    set fill [string match FILLER_* $name]
    dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
    if {!$fill} {
      dict lappend lists removed "$name $master"
    }
  }
}
foreach kind {added removed resized} {
  set file [open $build/reports/eco_cells_$kind.txt w]
  puts $file [join [lsort [dict get $lists $kind]] \n]
  close $file
}

set lines [list "uyuni_rfa release 2.1, functional ECO on release 1.2, extracted" ""]
foreach kind {added removed resized fill_added fill_removed} {
  lappend lines [format "%-36s %8d" "cells $kind" [dict get $counts $kind]]
}
lappend lines [format "%-36s %8d" "of them spare cells" [llength $spare_cells]] \
  [format "%-36s %8d" "scan flops stitched" [llength $new_flops]] \
  [format "%-36s %8s" "core_clk chain lengths" $chain_lengths] \
  [format "%-36s %8d" "inputs and nets reconnected" [llength $reconnected]] \
  [format "%-36s %8d" "nets rerouted" [dict size $touched]] \
  [format "%-36s %8d" "DRC violations" $violations]
lappend lines "" {*}[figure_lines $before $after]
write_summary eco_summary.txt $lines

if {$violations > 0} {
  file delete $build/6_final.odb
  error "the ECO route left $violations violations"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_final_netlist
