# ============================================================================
# move_slice.tcl : top copy with the north-east slice moved in x
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set shift [expr {round($::env(MOVE_UM) * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfa_slice"} continue
  set box [$inst getBBox]
  if {[$box xMin] > ([$die xMax] / 2) && [$box yMin] > ([$die yMax] / 2)} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no rfa_slice in the north-east quadrant"
}

# The floorplan locks the slices in place
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $shift}] $y
puts "[$moved getName] moved from x = [expr {$x / double([$block getDbUnitsPerMicron])}] um by $::env(MOVE_UM) um"
write_db $::env(MOVED_DB)
