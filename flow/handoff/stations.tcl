# ============================================================================
# stations.tcl : coefficient bus stations, pins, channel and slack
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)

read_db $::env(TOP_DB)
foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stations {u_coef_station_north u_coef_station_south}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {x0 y0 x1 y1} {
  return [format "x %.3f to %.3f, y %.3f to %.3f um" \
    [microns $x0] [microns $x1] [microns $y0] [microns $y1]]
}

# ----------------------------------------------------------------------------
# Station cells and registers
# ----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  foreach station $stations {
    if {[string match $station/* $name]} {
      dict lappend registers $station $cell
    }
  }
}
foreach station $stations {
  if {![dict exists $registers $station]} {
    error "no registers of $station in $::env(TOP_DB)"
  }
}

# ----------------------------------------------------------------------------
# Slack of the three stages
# ----------------------------------------------------------------------------

# Stage 1 runs from the cb_in pins into station one, stage 2 from station one
# into station two and stage 3 from station two to the cb_out pins
set north_cells [get_cells -hierarchical -filter "full_name =~ u_coef_station_north/*" *]
set south_cells [get_cells -hierarchical -filter "full_name =~ u_coef_station_south/*" *]
set stages [list \
  1 cb_in          u_coef_station_north [list -from [get_ports cb_in_*] -to $north_cells] \
  2 u_coef_station_north u_coef_station_south \
    [list -from [dict get $registers u_coef_station_north] -to $south_cells] \
  3 u_coef_station_south cb_out \
    [list -from [dict get $registers u_coef_station_south] -to [get_ports cb_out_*]]]

set csv [open $::env(HANDOFF_WORK)/coef_bus_$corner.csv w]
puts $csv "corner,stage,from,to,check,slack_ps,failing_endpoints,endpoints,worst_startpoint,worst_endpoint"
foreach {stage from to selection} $stages {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 2000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "stage $stage ($from to $to) has no timed $check path"
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
      if {[get_property $path slack] < 0} {
        incr failing
      }
    }
    puts $csv [format "%s,%d,%s,%s,%s,%.1f,%d,%d,%s,%s" $corner $stage $from $to $check \
      [get_property $worst slack] $failing [llength $paths] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $csv

# ----------------------------------------------------------------------------
# Placement report
# ----------------------------------------------------------------------------

# The placement does not change with the corner, so the slow session writes it
if {$corner ne "slow"} {
  exit
}
set report [open $::env(HANDOFF_DIR)/coef_stations.txt w]
puts $report "Coefficient bus stations of [$block getName]"
puts $report "database  $::env(TOP_DB)"
puts $report ""

# Die, spine and channels
set die [$block getDieArea]
foreach slice {nw ne sw se} {
  set $slice [[$block findInst u_slice_$slice] getBBox]
}
set channels [list \
  north [list [$nw xMax] [$nw yMin] [$ne xMin] [$die yMax]] \
  south [list [$sw xMax] [$die yMin] [$se xMin] [$sw yMax]]]
puts $report "Die and channels"
puts $report [format "  %-20s %s" die [box_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $report [format "  %-20s %s" spine [box_text [$die xMin] [$sw yMax] [$die xMax] [$nw yMin]]]
dict for {edge box} $channels {
  lassign $box x0 y0 x1 y1
  puts $report [format "  %-20s %s, %.3f um wide" "$edge channel" [box_text $x0 $y0 $x1 $y1] [microns [expr {$x1 - $x0}]]]
}
puts $report ""

# The port or cell that a net comes from, traced back through buffers and
# inverters (cells with one input)
proc net_origin {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return "[$inst getName]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "no origin within 64 stages"
}

# Cells, registers and clocking of each station
foreach station $stations {
  set cells {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    if {[string match $station/* [$inst getName]]} {
      lappend cells $inst
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }

  # Registers by the source of their clock, and those in a scan chain
  set sources [dict create]
  set leaves [dict create]
  set stitched 0
  foreach cell [dict get $registers $station] {
    set inst [sta::sta_to_db_inst $cell]
    set leaf [[$inst findITerm CLK] getNet]
    set source [net_origin $leaf]
    dict incr sources $source
    dict set leaves $source [$leaf getName] 1
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
      incr stitched
    }
  }

  puts $report "Station $station"
  puts $report [format "  %-20s %s" "cell extent" [box_text $x0 $y0 $x1 $y1]]
  puts $report [format "  %-20s %d" cells [llength $cells]]
  dict for {master count} $masters {
    puts $report [format "  %-20s %4d %s" "" $count $master]
  }
  puts $report [format "  %-20s %d, %d in scan chains" registers [llength [dict get $registers $station]] $stitched]
  dict for {source count} $sources {
    puts $report [format "  %-20s %4d clocked from %s through %d leaf nets" "" $count $source \
      [dict size [dict get $leaves $source]]]
  }

  # Clock gate and the origin of its inputs
  foreach inst $cells {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    puts $report [format "  %-20s %s (%s) at %.3f, %.3f um" "clock gate" [$inst getName] \
      [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
    foreach term {CLK ENA SE} {
      set net [[$inst findITerm $term] getNet]
      puts $report [format "  %-20s %-5s from %s" "" $term [net_origin $net]]
    }
  }
  puts $report ""
}

# The x extent and the layers of the wire segments of one net that lie
# between two heights. One decoder serves every net, because the session
# aborted when each net freed its own.
set decoder [odb::dbWireDecoder]

proc wire_extent {net y0 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] is not routed"
  }
  $::decoder begin $wire
  set x0 1e12
  set x1 -1e12
  set layers [dict create]
  set previous {}
  set layer ""
  while {[set opcode [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set previous {}
        set layer [[$::decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$::decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$::decoder getPoint] 0 1]
        if {[llength $previous] == 2} {
          lassign $previous xa ya
          lassign $point xb yb
          if {max($ya, $yb) >= $y0 && min($ya, $yb) <= $y1} {
            set x0 [expr {min($x0, $xa, $xb)}]
            set x1 [expr {max($x1, $xa, $xb)}]
            dict set layers $layer 1
          }
        }
        set previous $point
      }
  }
  return [list $x0 $x1 [dict keys $layers]]
}

# Pins of the bus, and the extent of its routed wires
set bus_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match cb_in_* $name] && ![string match cb_out_* $name]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set bus_pins $name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
}
# The bus runs in the channel between the slices, and jogs to its pins in
# the margin between the slices and the die edge
set bands [dict create \
  in  [list channel [list [$nw yMin] [$nw yMax]] margin [list [$nw yMax] [$die yMax]]] \
  out [list channel [list [$sw yMin] [$sw yMax]] margin [list [$die yMin] [$sw yMin]]]]
foreach direction {in out} {
  set layers [dict create]
  set xs {}
  set ys {}
  set nets {}
  dict for {name pin} $bus_pins {
    if {![string match cb_${direction}_* $name]} continue
    lassign $pin x y layer
    dict incr layers $layer
    lappend xs $x
    lappend ys $y
    lappend nets [[$block findBTerm $name] getNet]
  }
  set layer_text {}
  dict for {layer count} $layers {
    lappend layer_text "$count on $layer"
  }
  puts $report "Pins cb_${direction}_*"
  puts $report [format "  %-20s %d, %s" pins [llength $xs] [join $layer_text ", "]]
  puts $report [format "  %-20s x %.3f to %.3f um, y %.3f um" place \
    [microns [tcl::mathfunc::min {*}$xs]] [microns [tcl::mathfunc::max {*}$xs]] [microns [lindex $ys 0]]]

  dict for {band heights} [dict get $bands $direction] {
    lassign $heights y0 y1
    set wire_x0 1e12
    set wire_x1 -1e12
    set wire_layers [dict create]
    foreach net $nets {
      lassign [wire_extent $net $y0 $y1] net_x0 net_x1 net_layers
      set wire_x0 [expr {min($wire_x0, $net_x0)}]
      set wire_x1 [expr {max($wire_x1, $net_x1)}]
      foreach layer $net_layers {
        dict incr wire_layers $layer
      }
    }
    set layer_text {}
    foreach layer [lsort -dictionary [dict keys $wire_layers]] {
      lappend layer_text "$layer [dict get $wire_layers $layer]"
    }
    puts $report [format "  %-20s y %.3f to %.3f um, wires at x %.3f to %.3f um" "wires in $band" \
      [microns $y0] [microns $y1] [microns $wire_x0] [microns $wire_x1]]
    puts $report [format "  %-20s %s (nets on each)" "" [join $layer_text ", "]]
  }
  puts $report ""
}

# Pin by pin, cb_out_* beside the cb_in_* bit it carries
puts $report "Pin places"
puts $report [format "  %-16s %10s %6s  %-16s %10s %6s" "input" "x um" layer "output" "x um" layer]
foreach name [lsort -dictionary [dict keys $bus_pins]] {
  if {![string match cb_in_* $name]} continue
  set output [string map {cb_in_ cb_out_} $name]
  lassign [dict get $bus_pins $name] x y layer
  lassign [dict get $bus_pins $output] out_x out_y out_layer
  puts $report [format "  %-16s %10.3f %6s  %-16s %10.3f %6s" $name [microns $x] $layer \
    $output [microns $out_x] $out_layer]
}
close $report
