# ============================================================================
# shift.tcl : scan shift constraints on the placed slice
# ============================================================================

set stage_input 4_place.odb
source [file dirname [info script]]/load.tcl

check_constrained

estimate_parasitics -placement
set summary [list \
  "rfa_slice after placement, SS corner, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-16s %9.1f ps" "setup slack" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "%-16s %9.1f ps" "hold slack" [expr {1e12 * [sta::worst_slack_cmd min]}]]]
puts [join $summary \n]
file mkdir $build/reports
set report [open $build/reports/4_place_shift.txt w]
puts $report [join $summary \n]
close $report
