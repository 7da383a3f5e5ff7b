# ============================================================================
# place.tcl : slice global and detailed placement
# ============================================================================

set stage_input 3_pdn.odb
source [file dirname [info script]]/load.tcl

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

check_macros
check_constrained

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# The detailed placer takes a partial blockage for a hard one, so the
# channel blockages are removed once global placement has spread the cells.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en and test_mode at 0, and buffer_ports and
# repair_design both skip a constant net. Both ports are freed until the
# repair is done, so that the scan_en tree is built for the shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers are inserted after global placement, so that each one stays
# at its pin and the top sees one buffer input instead of the whole net.
buffer_ports -inputs

# The routed slice saw 333 ps at SS and 371 ps at FF on a rotator select
# net of 112 loads, one BUFx10, that repair_design had passed at placement
# with and without 20 ps of slew margin, so repair also splits any net of
# more than 40 loads
estimate_parasitics -placement
set_max_fanout 40 [current_design]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# optimize_mirroring is left out. After the repairs in the same session it
# mirrored a different set of cells from one run to the next, though it
# repeats on a database read afresh (run 016).
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_tns

# SRAM paths must keep 80 ps beyond sign-off, because the views are typical
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
report_checks -from $srams -format end -group_path_count 5
report_checks -to $srams -format end -group_path_count 5

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Standard cells with taps, and SRAMs, over the core area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set flops 0
foreach register [all_registers -edge_triggered -cells] {
  if {![string match fake* [get_property $register ref_name]]} {
    incr flops
  }
}

# Input ports whose only load is a buffer, and that buffer's farthest
# distance from its pin
set buffered 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {(abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  incr buffered
}

set summary [list \
  "rfa_slice after placement, SS corner, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-16s %9d" "standard cells" $cells] \
  [format "%-16s %9d" "flops" $flops] \
  [format "%-16s %9d" "input buffers" $buffered] \
  [format "%-16s %9.1f um" "farthest buffer" $farthest] \
  [format "%-16s %9.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "%-16s %9.0f um2" "cell area" $cell_area] \
  [format "%-16s %9.0f um2" "SRAM area" $macro_area] \
  [format "%-16s %9.1f ps" "setup slack" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "%-16s %9.1f ps" "setup TNS" [expr {1e12 * [sta::total_negative_slack_cmd max]}]] \
  "" [format "%9s  %-48s %s" "slack ps" "startpoint" "endpoint"]]
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  lappend summary [format "%9.1f  %-48s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [join $summary \n]
file mkdir $build/reports
set report [open $build/reports/4_place_summary.txt w]
puts $report [join $summary \n]
close $report

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

check_macros
write_db $build/4_place.odb
puts "4_place: [expr {[clock seconds] - $stage_start}] s"
