# ============================================================================
# check_floorplan_slice_faults.tcl : faults the slice floorplan check must find
# ============================================================================

read_db $::env(SLICE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Data SRAM turned so its pins face the back of its neighbour
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# Clock pin moved to the north edge
foreach bpin [[$block findBTerm core_clk] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set x [[$bpin getBBox] xMin]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 100}] [expr {$x + 24 * $dbu / 1000}] [$die yMax]
}

# Cell pushed against an SRAM edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    $inst setLocation [$sram xMax] [$sram yMin]
    break
  }
}

# Flop without a scan input
set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] selftest_plain_flop]
$plain setLocation [$die xMin] [$die yMin]
$plain setPlacementStatus PLACED

# Signal routing allowed onto M7
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer M7] getRoutingLevel]

write_db $::env(BROKEN_DB)
