# ============================================================================
# corners.tcl : slow and fast corners for the top back-end stages
# ============================================================================

set build $::env(TOP_BUILD)
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The register files have a typical view only, which serves both corners
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(TOP_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(TOP_FAST_LIBS) {
  read_liberty -corner fast $library
}

read_db $build/$stage_input
set_dont_use $::env(TOP_DONT_USE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a query in the SDC matches nothing, and then drops
# the constraint, so any warning stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(TOP_SDC_FUNC)
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
  if {[llength $warnings] > 0} {
    error "[file tail $::env(TOP_SDC_FUNC)]: [llength $warnings] warnings, so constraints match nothing or are malformed"
  }
}

read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire is 51 ohm/um, and the tree is routed on M5
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack in ps of the paths captured by one clock at one corner, setup
# (max) or hold (min)
proc clock_slack {clock corner side} {
  set paths [find_timing_paths -to [get_clocks $clock] -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

# Insertion delay in ps of the slice tree in the slice view of one corner,
# the mean of its clock tree paths
proc read_slice_insertion {corner} {
  set libraries [dict get {slow TOP_SLOW_LIBS fast TOP_FAST_LIBS} $corner]
  set file [open [lsearch -inline -glob $::env($libraries) *rfa_slice_*.lib]]
  set view [read $file]
  close $file
  regexp {time_unit\s*:\s*"1([np]s)"} $view -> unit
  set delays [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $view]
  set sum 0.0
  foreach {match delay} $delays {
    set sum [expr {$sum + $delay}]
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  return [expr {$scale * $sum / ([llength $delays] / 2)}]
}

set slice_insertion [dict create slow [read_slice_insertion slow] fast [read_slice_insertion fast]]
puts [format "Slice insertion delay: %.1f ps at SS, %.1f ps at FF" {*}[dict values $slice_insertion]]

# Clock arrival in ps at every sink of one clock at one corner, each taken
# midway between its early and late values. The top registers come from
# their clock pins, the register files from theirs, and the slice registers
# from the slice clock pin plus the slice insertion delay.
proc clock_arrivals {clock corner} {
  set arrivals {}
  set macros [::clock_arrival::macros]
  set registers [::clock_arrival::latencies $macros]
  if {[dict exists $registers $clock]} {
    dict for {pin corners} [dict get $registers $clock] {
      dict set arrivals top [sta::get_full_name $pin] [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise]
      if {![dict exists $times $clock $corner]} continue
      set arrival [expr {1e12 * [dict get $times $clock $corner]}]
      if {[$master getName] eq "rfa_slice"} {
        dict set arrivals slice [get_full_name $pin] [expr {$arrival + [dict get $::slice_insertion $corner]}]
      } else {
        dict set arrivals sram [get_full_name $pin] $arrival
      }
    }
  }
  return $arrivals
}

# Spread in ps of the arrivals of one clock over the sinks of the kinds
# named (top, sram, slice)
proc clock_spread {clock corner kinds} {
  set arrivals [clock_arrivals $clock $corner]
  set times {}
  foreach kind $kinds {
    if {[dict exists $arrivals $kind]} {
      lappend times {*}[dict values [dict get $arrivals $kind]]
    }
  }
  if {[llength $times] == 0} {
    return NaN
  }
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc write_summary {name lines} {
  puts [join $lines \n]
  file mkdir $::build/reports
  set report [open $::build/reports/$name w]
  puts $report [join $lines \n]
  close $report
}
