# ============================================================================
# check_floorplan_slice.tcl : slice floorplan and scan targets
# ============================================================================

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
check [expr {abs($die_width - 141.264) < 0.001 && abs($die_height - 105.84) < 0.001}] \
  [format "outline %.3f x %.3f um, frozen at 141.264 x 105.84" $die_width $die_height]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells with taps, and SRAMs, over the core area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 53.0) <= 5.0}] \
  [format "utilization %.1f%%, planned 53%% within 5 points" $utilization]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { lappend data_srams [list [microns [[$inst getBBox] xMin]] $inst] }
    fakeregfile_64x64 { lappend tag_srams [list [microns [[$inst getBBox] xMin]] $inst] }
  }
}
check [expr {[llength $data_srams] == 4 && [llength $tag_srams] == 2}] \
  "[llength $data_srams] data and [llength $tag_srams] tag SRAMs, planned 4 and 2"

# Data SRAMs west to east: MY, R0, MY, R0, so each pair faces its channel
set data_srams [lsort -real -index 0 $data_srams]
set orientations [lmap entry $data_srams { [lindex $entry 1] getOrient }]
check [expr {$orientations eq {MY R0 MY R0}}] "data SRAM orientations $orientations, planned MY R0 MY R0"

foreach {left right} [lmap entry $data_srams { lindex $entry 1 }] {
  if {$right eq ""} break
  set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  check [expr {abs($channel - 12.0) <= 1.0}] \
    [format "pin channel of [$left getName] and [$right getName] is %.2f um, planned 12" $channel]
}

set die_top [microns [$die yMax]]
foreach entry $data_srams {
  set inst [lindex $entry 1]
  set clearance [expr {$die_top - [microns [[$inst getBBox] yMax]]}]
  check [expr {$clearance <= 3.0}] [format "[$inst getName] is %.2f um from the north edge" $clearance]
}

# Tag SRAMs stand at the west end with their pins facing east
set data_west [lindex $data_srams 0 0]
foreach entry $tag_srams {
  set inst [lindex $entry 1]
  set east [microns [[$inst getBBox] xMax]]
  check [expr {[$inst getOrient] eq "MY" && $east < $data_west}] \
    "[$inst getName] is [$inst getOrient] west of the data SRAMs"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cell within 2 um of an SRAM, and no cell in a pin channel above half
# density, which keeps room for the hold buffers there
set halo [expr {round(2.0 * $dbu)}]
set macro_boxes {}
foreach entry [concat $data_srams $tag_srams] {
  set box [[lindex $entry 1] getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels {}
foreach {left right} [lmap entry $data_srams { lindex $entry 1 }] {
  if {$right eq ""} break
  lappend channels [list [[$left getBBox] xMax] [[$left getBBox] yMin] \
                         [[$right getBBox] xMin] [[$right getBBox] yMax]]
}
set channel_cell_area [lrepeat [llength $channels] 0.0]

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $macro_boxes {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies in an SRAM keep-out"
      }
      incr intruders
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  foreach channel $channels index [lsearch -all $channels *] {
    lassign $channel x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      lset channel_cell_area $index [expr {[lindex $channel_cell_area $index] + $area}]
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside the 2 um SRAM keep-outs"

foreach channel $channels cell_area $channel_cell_area {
  lassign $channel x1 y1 x2 y2
  set density [expr {100.0 * $cell_area / (($x2 - $x1 - 2 * $halo) * double($y2 - $y1))}]
  check [expr {$density <= 55.0}] [format "pin channel density %.0f%%, planned 50%% and at most 55%%" $density]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins on the south edge on M4 or M5, ordered west to east: request
# and row, then clock, then miss and fill
set misplaced {}
set request_east 0
set transfer_west [$die xMax]
set clock_x -1
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] != [$die yMin] || $layer ni {M4 M5}} {
      lappend misplaced $name
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[string match {req_*} $name] || [string match {row_*} $name]} {
      set request_east [expr {max($request_east, $x)}]
    } elseif {[string match {miss_*} $name] || [string match {fill_*} $name]} {
      set transfer_west [expr {min($transfer_west, $x)}]
    } elseif {$name eq "core_clk"} {
      set clock_x $x
    }
  }
}
check [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] signal pins off the south edge or off M4 and M5 [lrange $misplaced 0 4]"
check [expr {$request_east < $clock_x && $clock_x < $transfer_west}] \
  "pin order west to east: request and row, core_clk, miss and fill"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
check [expr {[lsort -unique $supply_layers] eq "M6"}] \
  "supply pins on [lsort -unique $supply_layers], planned M6"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {$lowest eq "M2" && $highest eq "M6"}] "signal routing $lowest to $highest, planned M2 to M6"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# After the swap every flop is a scan flop with SE on scan_en, straight from
# the port or through the buffer tree that placement builds on it
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend enable_nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set plain {}
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr loose
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain [$inst getName]
  }
}
check [expr {$scan_flops > 0 && [llength $plain] == 0}] \
  "$scan_flops scan flops, [llength $plain] other flops or latches [lrange $plain 0 4]"
check [expr {$loose == 0}] "$loose scan flops without SE on scan_en or with SI open"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan_slice: $failures failed"
  exit 1
}
puts "check_floorplan_slice: all passed"
