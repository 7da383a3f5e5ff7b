# ============================================================================
# pins.tcl : pin assignment table of the final top
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

read_db $::env(TOP_DB)
foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Clock of each port
# ----------------------------------------------------------------------------

# The functional constraints are read and written back, because write_sdc
# gives every port delay, clock and case value port by port
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set written $::env(HANDOFF_WORK)/pins_func.sdc
write_sdc -no_timestamp $written
set sdc_file [open $written]
set constraints [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file

set clocks [dict create]
foreach line [split $constraints \n] {
  if {[regexp {^create_clock .*-name (\S+) .*\[get_ports \{([^\}]+)\}\]} $line -> clock ports]} {
    set kind source
  } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]} $line -> clock ports]} {
    set kind delay
  } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} $line -> ports]} {
    set clock constant
    set kind constant
  } else {
    continue
  }
  foreach port $ports {
    if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
      error "$port is timed on both [dict get $clocks $port] and $clock"
    }
    dict set clocks $port $clock
  }
}

# ----------------------------------------------------------------------------
# One row per pin shape
# ----------------------------------------------------------------------------

set table [open $::env(PIN_TABLE) w]
puts $table "pin,direction,side,layer,x_um,y_um,clock"
set pins 0
set untimed {}
set bterms [dict create]
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $clocks $name]} {
    lappend untimed $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [lindex [lsort -real -index 1 [list \
        [list west  [expr {$x - [$die xMin]}]] \
        [list east  [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] \
        [list north [expr {[$die yMax] - $y}]]]] 0 0]
      puts $table [format "%s,%s,%s,%s,%.3f,%.3f,%s" $name [string tolower [$bterm getIoType]] \
        $side [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [dict get $clocks $name]]
      incr pins
    }
  }
}
close $table

if {[llength $untimed] > 0} {
  error "[llength $untimed] ports have no clock and no case value in [file tail $::env(TOP_SDC)]: [lrange $untimed 0 9]"
}
if {$pins == 0} {
  error "no signal pins in $::env(TOP_DB)"
}
puts "pins: $pins pin shapes written"
