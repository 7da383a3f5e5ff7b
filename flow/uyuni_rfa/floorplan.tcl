# ============================================================================
# floorplan.tcl : top die, slices, SRAMs, stations, pins and scan flops
# ============================================================================

set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

read_db $build/synth/1_synth.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set slice_master [$db findMaster rfa_slice]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The north and south margins carry the coefficient-bus pins into the channels
set side_margin   5.0
set end_margin    10.0
set channel_width 12.0
set spine_height  45.0

set die_width  [expr {2 * $side_margin + 2 * $slice_width + $channel_width}]
set die_height [expr {2 * $end_margin + 2 * $slice_height + $spine_height}]

# The core is the whole die, because the slices stand in it and the site
# grid would pull a smaller core inside their corners.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# North slices keep their pins on the south edge, and the south slices are
# mirrored so that their pins face north. All four keep one pin order.
set west_x  $side_margin
set east_x  [expr {$side_margin + $slice_width + $channel_width}]
set south_y $end_margin
set north_y [expr {$die_height - $end_margin - $slice_height}]

place_macro -macro_name u_slice_nw -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice_ne -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_slice_sw -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice_se -location [list $east_x $south_y] -orientation MX

set spine_bottom   [microns [[[$block findInst u_slice_sw] getBBox] yMax]]
set spine_top      [microns [[[$block findInst u_slice_nw] getBBox] yMin]]
set spine_middle   [expr {($spine_bottom + $spine_top) / 2}]
set channel_middle [expr {([[[$block findInst u_slice_nw] getBBox] xMax] + \
  [[[$block findInst u_slice_ne] getBBox] xMin]) / 2.0 / $dbu}]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows are kept in the spine only, so no cell can land under a slice, in a
# margin or in the channels between the slices. The channels get no placement
# blockage, because the global placer counts every blockage against the free
# area of the station fences and then diverges.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $spine_bottom || [microns [$box yMax]] > $spine_top} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The reference table stands at the west end with its pins facing the front
# end. The two reorder-buffer macros stand at the east end as a mirrored pair
# whose pin edges face a shared channel. Each macro is moved onto the M9 grid
# of pdn.tcl (a VDD and VSS pair every 10.8 um from 2.0 um) so that one pair
# crosses it 3 um from its west edge.
proc on_strap_pair {x} {
  return [expr {2.0 + 10.8 * round(($x + 3.0 - 2.0) / 10.8) - 3.0}]
}

set table [lindex [insts_of_master fakeregfile_64x64] 0]
set table_height [microns [[$table getMaster] getHeight]]
place_macro -macro_name [$table getName] -orientation R0 \
  -location [list [on_strap_pair [expr {$side_margin + 40.0}]] [expr {$spine_middle - $table_height / 2}]]

lassign [insts_of_master fakeregfile_128x64] rob_west rob_east
set rob_width  [microns [[$rob_west getMaster] getWidth]]
set rob_height [microns [[$rob_west getMaster] getHeight]]
set rob_east_x [on_strap_pair [expr {$die_width - $side_margin - 40.0 - $rob_width}]]
set rob_west_x [on_strap_pair [expr {$rob_east_x - 10.0 - $rob_width}]]
set rob_y      [expr {$spine_middle - $rob_height / 2}]
place_macro -macro_name [$rob_west getName] -location [list $rob_west_x $rob_y] -orientation MY
place_macro -macro_name [$rob_east getName] -location [list $rob_east_x $rob_y] -orientation R0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 5

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Synthesis maps every flop to DFFHQN, and each is swapped here for the SDFH
# of the same drive and threshold voltage. Names are kept for the SDC. SI is
# left open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [insts_of_master DFFHQNx*_ASAP7_75t_*] {
  regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [[$flop getMaster] getName] -> variant
  set name [$flop getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$flop findITerm $term] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$variant] $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped"

# ----------------------------------------------------------------------------
# Coefficient stations
# ----------------------------------------------------------------------------

# Each station is fenced in the spine right under its channel, station one
# against the north slices and station two against the south slices. The
# fence is sized for 50% density.
set fence_width 24.0
set row_height  0.27
foreach {station edge} {u_coef_station_north north u_coef_station_south south} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $station/* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set rows [expr {int(ceil($area / 0.5 / $fence_width / $row_height))}]
  set fence_height [expr {$rows * $row_height}]
  set x0 [expr {$channel_middle - $fence_width / 2}]
  set x1 [expr {$channel_middle + $fence_width / 2}]
  if {$edge eq "north"} {
    set y1 $spine_top
    set y0 [expr {$y1 - $fence_height}]
  } else {
    set y0 $spine_bottom
    set y1 [expr {$y0 + $fence_height}]
  }

  set region [odb::dbRegion_create $block $station]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $station]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells, %.1f um2, %.1f x %.2f um" $station [llength $members] $area $fence_width $fence_height]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin takes its layer and box from the abstract of release 2.2,
# whose pins the chip's floorplan holds. The pin placer put them there for
# release 1.2: the prediction unit on the west edge and AXI on the east edge
# within the spine, the scan and test pins in the lowest 8 um of the west
# edge, and each end of the coefficient bus over 30 um centred on its
# channel, the south end mirroring the north. Placed afresh on the gated
# netlist of release 3.0, the east edge came out in another order, and 186
# pins moved (first release run of 3.0).
set released_pins [file dirname [info script]]/../handoff/released/uyuni_rfa_2_2.pins
set pin_file [open $released_pins]
set pin ""
set layer ""
set placed 0
foreach line [split [read $pin_file] \n] {
  if {[regexp {^PIN (\S+)$} $line -> name]} {
    set pin $name
    set layer ""
  } elseif {[regexp {^\+ USE (POWER|GROUND) ;$} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\+ LAYER (\S+) ;$} $line -> name]} {
    set layer $name
  } elseif {$pin ne "" && $layer ne "" && [regexp {^\+ RECT (\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "$released_pins names $pin, which the netlist has no port for"
    }
    foreach old_pin [$bterm getBPins] {
      odb::dbBPin_destroy $old_pin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    set pin ""
    incr placed
  }
}
close $pin_file
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "$placed pins placed from $released_pins, the netlist has $signal_ports signal ports"
}
puts "$placed pins placed as in release 2.2"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

puts [format "Die %.3f x %.3f um, spine %.3f to %.3f um" $die_width $die_height $spine_bottom $spine_top]
write_db $build/2_floorplan.odb
