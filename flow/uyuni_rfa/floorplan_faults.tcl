# ============================================================================
# floorplan_faults.tcl : faulty copies of the placed top for its check
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set fault $::env(FAULT)

switch $fault {
  orientation {
    set slice [$block findInst u_slice_sw]
    set box [$slice getBBox]
    $slice setPlacementStatus PLACED
    $slice setOrient R0
    $slice setLocation [$box xMin] [$box yMin]
  }
  margin {
    set slice [$block findInst u_slice_ne]
    $slice setPlacementStatus PLACED
    lassign [$slice getLocation] x y
    $slice setLocation [expr {$x - 3000}] $y
  }
  pin {
    set bpin [lindex [[$block findBTerm pu_req_valid] getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set die  [$block getDieArea]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y0 [$die xMax] $y1
  }
  station {
    foreach inst [$block getInsts] {
      if {[string match u_coef_station_south/* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 100000}] $y
        break
      }
    }
  }
  channel {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        set north [[[$block findInst u_slice_nw] getBBox] yMin]
        set west  [[[$block findInst u_slice_nw] getBBox] xMax]
        $inst setLocation [expr {$west + 2000}] [expr {$north + 20000}]
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_DIR)/$fault.odb
