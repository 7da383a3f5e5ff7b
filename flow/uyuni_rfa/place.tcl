# ============================================================================
# place.tcl : top placement, repair and slow-corner reports
# ============================================================================

set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(TOP_SLOW_LIBS) {
  read_liberty $library
}
read_db $build/3_pdn.odb
read_sdc $::env(TOP_SDC_FUNC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports
global_placement -timing_driven -routability_driven -density 0.60
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_design
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 4
detailed_placement
optimize_mirroring

# The station fences are dropped once their cells are legal, because
# check_placement stops on a fence when the rows do not fill the core.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells and spine utilization
# ----------------------------------------------------------------------------

set cell_count 0
set flop_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Placed cells: %d, of which flops %d" $cell_count $flop_count]
puts [format "Spine utilization: %.1f um2 of cells in %.1f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# ----------------------------------------------------------------------------
# Slow-corner setup
# ----------------------------------------------------------------------------

report_wns -max
report_tns -max
foreach clock {core_clk fabric_clk} {
  puts "Worst setup paths captured by $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format summary
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

# SRAM views are typical only, and these paths keep 80 ps beyond sign-off
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    lappend srams [get_cells [$inst getName]]
  }
}
puts "Worst setup paths launched or captured by an SRAM"
report_checks -path_delay max -from $srams -format summary
report_checks -path_delay max -to $srams -format summary

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/4_place.odb
