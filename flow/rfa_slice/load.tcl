# ============================================================================
# load.tcl : slow-corner libraries, a stage's database and its checks
# ============================================================================

set build $::env(SLICE_BUILD)
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Synthesis keeps the module hierarchy for names only. The floorplan links
# its netlist flat, so that the scan flop swap leaves no module port behind.
if {[file extension $stage_input] eq ".v"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]] {
    read_lef $lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_verilog $build/$stage_input
  link_design rfa_slice
} else {
  read_db $build/$stage_input
}
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a query in the SDC matches nothing, and the
# constraint is then dropped. Every warning while the SDC is read stops
# the stage.
set sdc_file $::env(SLICE_SDC)
utl::teeStringBegin
read_sdc $sdc_file
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-.*$} [utl::teeStringEnd]]
if {[llength $sdc_warnings] > 0} {
  error "[file tail $sdc_file]: [llength $sdc_warnings] warnings, so constraints match nothing or are malformed"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Fails on any check_setup finding, such as an endpoint without a clocked
# constraint or an input without a delay
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set findings [regexp -all -inline -line {^Warning: .*$} [utl::teeStringEnd]]
  if {[llength $findings] > 0} {
    error "[file tail $::sdc_file] leaves paths unconstrained: [join $findings { }]"
  }
  puts "[file tail $::sdc_file]: every endpoint and input constrained"
}

# ----------------------------------------------------------------------------
# Macro rules
# ----------------------------------------------------------------------------

set halo 2.0

# Every SRAM must be placed inside the core, clear of the halo of every
# other SRAM, with its origin on a site and on a row. The origin must also
# be a multiple of the M4 pitch, which puts the SRAM pins on M4 tracks.
proc check_macros {} {
  global block dbu halo
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign [$row getOrigin] row_x row_y
  set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set clearance [expr {round($halo * $dbu)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {([$box xMin] - $row_x) % $site_width != 0 || ([$box yMin] - $row_y) % $row_height != 0 ||
        [$box yMin] % $m4_pitch != 0} {
      lappend faults [format "%s at (%.3f %.3f) is off the placement grid" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    foreach other [lrange $macros [lsearch -exact $macros $inst]+1 end] {
      if {[$other getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      set near [$other getBBox]
      if {[$box xMax] > [$near xMin] - $clearance && [$box xMin] < [$near xMax] + $clearance &&
          [$box yMax] > [$near yMin] - $clearance && [$box yMin] < [$near yMax] + $clearance} {
        lappend faults "$name overlaps [$other getName] or its halo"
      }
    }
  }

  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
  puts "[llength $macros] macros placed legally"
}
