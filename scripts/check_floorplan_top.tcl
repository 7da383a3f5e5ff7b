# ============================================================================
# check_floorplan_top.tcl : top floorplan against its targets
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc judge {passed message} {
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set side_margin   5.0
set end_margin    10.0
set channel_limit 12.0
set spine_target  45.0
set die_target    {318.0 287.0}
set bus_window    30.0
set fence_width   24.0
set station_reach 15.0
set tolerance     0.1

# ----------------------------------------------------------------------------
# Die and slices
# ----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
lassign $die_target width_target height_target
judge [expr {[near $die_width $width_target [expr {0.05 * $width_target}]] && [near $die_height $height_target [expr {0.05 * $height_target}]]}] \
  [format "die %.3f x %.3f um, within 5%% of %.0f x %.0f" $die_width $die_height $width_target $height_target]

foreach {name orient} {u_slice_nw R0 u_slice_ne R0 u_slice_sw MX u_slice_se MX} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  set slice($name) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  judge [expr {[$inst getOrient] eq $orient}] "$name placed [$inst getOrient], target $orient"
}
if {[array size slice] < 4} {
  puts "Floorplan check: $failures failures"
  exit 1
}

lassign $slice(u_slice_nw) nw_x0 nw_y0 nw_x1 nw_y1
lassign $slice(u_slice_ne) ne_x0 ne_y0 ne_x1 ne_y1
lassign $slice(u_slice_sw) sw_x0 sw_y0 sw_x1 sw_y1
lassign $slice(u_slice_se) se_x0 se_y0 se_x1 se_y1

foreach {name west_gap east_gap} [list \
    u_slice_nw $nw_x0 {} u_slice_sw $sw_x0 {} \
    u_slice_ne {} [expr {$die_width - $ne_x1}] u_slice_se {} [expr {$die_width - $se_x1}]] {
  set gap [expr {$west_gap ne "" ? $west_gap : $east_gap}]
  judge [near $gap $side_margin $tolerance] [format "%s side margin %.3f um, target %.1f" $name $gap $side_margin]
}
foreach {name gap} [list u_slice_nw [expr {$die_height - $nw_y1}] u_slice_ne [expr {$die_height - $ne_y1}] \
    u_slice_sw $sw_y0 u_slice_se $se_y0] {
  judge [near $gap $end_margin $tolerance] [format "%s end margin %.3f um, target %.1f" $name $gap $end_margin]
}

# ----------------------------------------------------------------------------
# Channels and spine
# ----------------------------------------------------------------------------

set north_channel [expr {$ne_x0 - $nw_x1}]
set south_channel [expr {$se_x0 - $sw_x1}]
judge [expr {$north_channel > 0 && $north_channel <= $channel_limit + 1e-6}] \
  [format "north channel %.3f um, at most %.1f" $north_channel $channel_limit]
judge [expr {$south_channel > 0 && $south_channel <= $channel_limit + 1e-6}] \
  [format "south channel %.3f um, at most %.1f" $south_channel $channel_limit]

set spine_bottom [expr {max($sw_y1, $se_y1)}]
set spine_top    [expr {min($nw_y0, $ne_y0)}]
judge [near [expr {$spine_top - $spine_bottom}] $spine_target 1.0] \
  [format "spine %.3f um tall, about %.0f" [expr {$spine_top - $spine_bottom}] $spine_target]

# Every standard cell must lie in the spine, so none is in a channel, a
# margin or under a slice
set stray {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [microns [$box yMin]] < $spine_bottom - 1e-6 || [microns [$box yMax]] > $spine_top + 1e-6} {
    lappend stray [$inst getName]
  }
}
judge [expr {[llength $stray] == 0}] "standard cells outside the spine: [llength $stray] [lrange $stray 0 4]"

# ----------------------------------------------------------------------------
# Coefficient stations
# ----------------------------------------------------------------------------

set channel_middle [expr {($nw_x1 + $ne_x0) / 2}]
foreach {station edge} {u_coef_station_north north u_coef_station_south south} {
  set count 0
  set misplaced 0
  foreach inst [$block getInsts] {
    if {![string match $station/* [$inst getName]]} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set reach [expr {$edge eq "north" ? $spine_top - $y : $y - $spine_bottom}]
    if {abs($x - $channel_middle) > $fence_width / 2 || $reach < 0 || $reach > $station_reach} {
      incr misplaced
    }
  }
  judge [expr {$count > 0 && $misplaced == 0}] \
    "$station: $count cells, $misplaced beyond $station_reach um of the spine's $edge edge under the channel"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {box} {
  if {[$box xMin] == [$::die xMin]} { return west }
  if {[$box xMax] == [$::die xMax]} { return east }
  if {[$box yMin] == [$::die yMin]} { return south }
  if {[$box yMax] == [$::die yMax]} { return north }
  return inside
}

set sides {
  pu_*         west
  core_clk     west
  core_rst_n   west
  axi_*        east
  fabric_clk   east
  fabric_rst_n east
  cb_in_*      north
  cb_out_*     south
  scan_*       west
  test_mode    west
}

set wrong {}
set bus_outside {}
set bus_layers {}
set south_near_channel {}
set spine_outside {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [pin_side $box]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$side ne $expected} {
        lappend wrong "$name:$side"
      }
      if {[string match cb_* $name]} {
        if {abs($x - $channel_middle) > $bus_window / 2 + $tolerance} {
          lappend bus_outside $name
        }
        if {[[$box getTechLayer] getName] ni {M5 M7}} {
          lappend bus_layers $name
        }
      } elseif {$side eq "south" && abs($x - $channel_middle) <= $bus_window / 2} {
        lappend south_near_channel $name
      } elseif {$side in {west east} && ($y < $spine_bottom || $y > $spine_top)} {
        lappend spine_outside $name
      }
    }
  }
}
judge [expr {[llength $wrong] == 0}] "pins on the wrong side: [llength $wrong] [lrange $wrong 0 4]"
judge [expr {[llength $bus_outside] == 0}] \
  "coefficient pins beyond $bus_window um centred on the channel: [llength $bus_outside] [lrange $bus_outside 0 4]"
judge [expr {[llength $bus_layers] == 0}] "coefficient pins off M5 and M7: [llength $bus_layers] [lrange $bus_layers 0 4]"
judge [expr {[llength $south_near_channel] == 0}] \
  "south pins at the channel: [llength $south_near_channel] [lrange $south_near_channel 0 4]"
judge [expr {[llength $spine_outside] == 0}] \
  "west and east pins beside the slices: [llength $spine_outside] [lrange $spine_outside 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

judge [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target M2 to M7"

set tech [ord::get_db_tech]
set lowest  [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set off_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        lappend off_layers [$bterm getName]
      }
    }
  }
}
judge [expr {[llength $off_layers] == 0}] "signal pins off M2 to M7: [llength $off_layers] [lrange $off_layers 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "Floorplan check: $failures failures"
if {$failures > 0} {
  exit 1
}
