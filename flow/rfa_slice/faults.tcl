# ============================================================================
# faults.tcl : faulty slice databases for the flow self-test
# ============================================================================

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
lassign [lmap entry [lsort -index 0 $macros] { lindex $entry 1 }] data_0 data_1 data_2 data_3 tag_0 tag_1

switch $::env(FAULT) {
  macros {
    # One macro of each fault: on top of another, off the site grid, out
    # of the core and unplaced
    $tag_0 setPlacementStatus PLACED
    $tag_0 setLocation [[$tag_1 getBBox] xMin] [[$tag_1 getBBox] yMin]
    $data_0 setPlacementStatus PLACED
    $data_0 setLocation [expr {[[$data_0 getBBox] xMin] + round(0.027 * $dbu)}] [[$data_0 getBBox] yMin]
    $data_3 setPlacementStatus PLACED
    $data_3 setLocation [expr {[[$data_3 getBBox] xMin] + 10 * $dbu}] [[$data_3 getBBox] yMin]
    $data_1 setPlacementStatus UNPLACED
  }
  supply {
    # A do-not-touch instance is skipped by global_connect
    $tag_0 setDoNotTouch 1
  }
}

write_db $::env(FAULT_OUTPUT)
