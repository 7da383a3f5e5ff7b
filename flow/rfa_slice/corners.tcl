# ============================================================================
# corners.tcl : slow and fast corners for the back-end stages
# ============================================================================

set build $::env(SLICE_BUILD)
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners
define_corners slow fast
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2{11120,20122,20123}.lib*]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

read_db $build/$stage_input
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A warning while the SDC is read means a constraint was dropped, so it
# stops the stage as in the earlier stages.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
  if {[llength $warnings] > 0} {
    error "[file tail $::sdc_file]: [llength $warnings] warnings, so constraints match nothing or are malformed"
  }
}

set sdc_file $::env(SLICE_SDC)
read_constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform's clock wire is 51 ohm/um, and the tree is routed on M5
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slack in ps at one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return NaN
  }
  return [get_property [lindex $paths 0] slack]
}

# Spread of the clock arrival at one corner in ps, over the flops and the
# SRAMs or, with skip set to the SRAM masters, over the flops alone. Each
# arrival is taken midway between its early and late values.
proc clock_spread {corner {skip {}}} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [dict get $corners $corner]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  return [expr {1e12 * ([lindex $arrivals end] - [lindex $arrivals 0])}]
}

# Share of standard cells in SLVT, in percent
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

proc write_summary {name lines} {
  puts [join $lines \n]
  file mkdir $::build/reports
  set report [open $::build/reports/$name w]
  puts $report [join $lines \n]
  close $report
}
