# ============================================================================
# pins.tcl : pin assignment table of the final top
# ============================================================================

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# One row per pin shape
# ----------------------------------------------------------------------------

set table [open $::env(PIN_TABLE) w]
puts $table "pin,direction,side,layer,x_um,y_um"
set pins 0
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [lindex [lsort -real -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] \
        [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list north [expr {[$die yMax] - $y}]]]] 0 0]
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
        $side [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr pins
    }
  }
}
close $table

if {$pins == 0} {
  error "no signal pins in $::env(TOP_DB)"
}
puts "pins: $pins pin shapes written"
