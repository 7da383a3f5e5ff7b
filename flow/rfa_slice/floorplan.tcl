# ============================================================================
# floorplan.tcl : slice outline, SRAMs, pins, taps and scan flops
# ============================================================================

set stage_input 1_synth.v
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The width is a multiple of 0.432 um (site and M5 pitch) and the height of
# 2.16 um (row and M4 pitch), so the mirrored copies at the top stay on grid.
# The core is inset three rows, which puts the placed scan netlist at 53%.
initialize_floorplan -site asap7sc7p5t \
  -die_area  {0 0 141.264 105.84} \
  -core_area {0.81 0.81 140.454 105.03}
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set data_srams {}
set tag_srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { lappend data_srams [$inst getName] }
    fakeregfile_64x64 { lappend tag_srams [$inst getName] }
  }
}
set data_srams [lsort -dictionary $data_srams]
set tag_srams [lsort -dictionary $tag_srams]
if {[llength $data_srams] != 4 || [llength $tag_srams] != 2} {
  error "expected 4 data and 2 tag SRAMs, found [llength $data_srams] and [llength $tag_srams]"
}

set data_width  16.72
set data_height 84.0
set tag_height  28.0
set tag_width   8.36
set channel     12.0

# Macro origins sit on a 2.16 um grid in y, so the SRAM pins on M4 meet the
# tracks, and on the site grid in x.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Both pairs and the tag column are flush with the north edge of the core.
# The width left over is shared by the strip east of the tag column and the
# gap between the pairs.
set pair_width [expr {2 * $data_width + $channel}]
set spare [expr {$core_right - $core_left - $tag_width - 2 * $pair_width}]
set data_y [snap [expr {$core_top - $data_height}] 2.16]
set pair_x [list \
  [snap [expr {$core_left + $tag_width + $spare / 2}] 0.054] \
  [snap [expr {$core_right - $pair_width}] 0.054]]

# The left SRAM of each pair is mirrored so its pins, on the left edge of
# the master, face the channel.
foreach name $data_srams index {0 1 2 3} {
  set left [lindex $pair_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $left $data_y] -orientation MY
  } else {
    set x [snap [expr {$left + $data_width + $channel}] 0.054]
    place_macro -macro_name $name -location [list $x $data_y] -orientation R0
  }
}

# Tag SRAMs stand one above the other at the west end, pins facing east
set tag_y [snap [expr {$core_top - $tag_height}] 2.16]
foreach name $tag_srams {
  place_macro -macro_name $name -location [list $core_left $tag_y] -orientation MY
  set tag_y [snap [expr {$tag_y - $tag_height - 2 * $halo}] 2.16]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros

# ----------------------------------------------------------------------------
# Hold buffer room
# ----------------------------------------------------------------------------

# Every SRAM input needs several hold buffers close to its pin. The pin
# channels are held at half density so the placer leaves room for them.
foreach left $pair_x {
  set x1 [expr {$left + $data_width + $halo}]
  set x2 [expr {$left + $data_width + $channel - $halo}]
  create_blockage -region [list $x1 $data_y $x2 [expr {$data_y + $data_height}]] -max_density 50
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# All pins face the spine on the south edge, ordered west to east: request
# and row buses, then clock, reset and scan, then miss and fill buses.
proc ordered_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set west_pins [ordered_pins {req_valid req_ready req_kind req_line* req_row* req_offset*
                             req_way_mask* row_valid row_ready row_data* row_error}]
set middle_pins [ordered_pins {scan_in* core_rst_n scan_en core_clk test_mode scan_out*}]
set east_pins [ordered_pins {miss_valid miss_ready miss_line* fill_valid fill_last fill_error
                             fill_data*}]

set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:2-[expr {$die_middle - 6}] -pin_names $west_pins -group -order
set_io_pin_constraint -region bottom:[expr {$die_middle - 5}]-[expr {$die_middle + 5}] \
  -pin_names $middle_pins -group -order
set_io_pin_constraint -region bottom:[expr {$die_middle + 6}]-[expr {2 * $die_middle - 2}] \
  -pin_names $east_pins -group -order
place_pins -hor_layers M4 -ver_layers M5 -min_distance 6 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut around every SRAM by the halo, which keeps cells clear of
# the SRAM edges and their power grid.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Synthesis maps every flop to DFFHQN, which has no scan input. Each one is
# replaced by the SDFH of the same drive and threshold voltage, with SE on
# scan_en. SI takes the flop's own QN until the chains are stitched, which
# keeps the pin driven without a tie net that would pull the flops together.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![string match DFFHQN* $master_name]} continue
  set scan_master [$db findMaster [string map {DFFHQN SDFH} $master_name]]
  if {$scan_master eq "NULL"} {
    error "no scan master for $master_name"
  }
  set name [$flop getName]
  set clock [[$flop findITerm CLK] getNet]
  set data [[$flop findITerm D] getNet]
  set output [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
puts "scan flops swapped: $swapped"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/2_floorplan.odb
puts "2_floorplan: [expr {[clock seconds] - $stage_start}] s"
