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
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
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

set summary [list \
  "rfa_slice after placement, SS corner, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-16s %9d" "standard cells" $cells] \
  [format "%-16s %9d" "flops" $flops] \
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
