# ============================================================================
# place.tcl : slice global and detailed placement
# ============================================================================

set stage_input 3_pdn.odb
source [file dirname [info script]]/load.tcl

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
# Utilization
# ----------------------------------------------------------------------------

# Standard cells with taps, and SRAMs, over the core area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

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

write_db $build/4_place.odb
puts "4_place: [expr {[clock seconds] - $stage_start}] s"
