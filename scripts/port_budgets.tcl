# ============================================================================
# port_budgets.tcl : top timing at the slice pins against its budgets
# ============================================================================

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach {variable what} {CHECK_DB "top database" SLICE_LIB "slice Liberty view" TOP_SDC "top constraints"
                         SLICE_SDC "slice constraints"} {
  if {![file readable $::env($variable)]} {
    fail "no $what at $::env($variable)"
  }
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# ----------------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------------

# The slice SDC runs in an interpreter of its own, in which the commands
# below only record their arguments and every other command does nothing
set reader [interp create]
$reader eval {
  set period ""
  set uncertainty 0
  set delays {}

  proc unknown {args} {
    return ""
  }

  proc source {file} {}

  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
  }

  proc get_ports {args} {
    set direction any
    regexp {direction\s*==\s*(\w+)} [option $args -filter] -> direction
    set patterns [lindex $args end]
    return [list ports $direction $patterns]
  }

  proc create_clock {args} {
    set ::period [option $args -period]
  }

  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} {
      set ::uncertainty [option $args -setup]
    }
  }

  proc set_input_delay {args} {
    if {"-max" in $args} {
      lappend ::delays [list input [option $args -max] {*}[lrange [lindex $args end] 1 2]]
    }
  }

  proc set_output_delay {args} {
    if {"-max" in $args} {
      lappend ::delays [list output [option $args -max] {*}[lrange [lindex $args end] 1 2]]
    }
  }
}
set file [open $::env(SLICE_SDC)]
$reader eval [read $file]
close $file
set period [$reader eval {set period}]
set uncertainty [$reader eval {set uncertainty}]
set delays [$reader eval {set delays}]
if {$period eq "" || [llength $delays] == 0} {
  fail "$::env(SLICE_SDC) gives no clock period or no maximum port delay"
}

# The budget of one slice pin, the last maximum delay whose ports match it
proc budget {pin_name direction} {
  set found ""
  foreach delay $::delays {
    lassign $delay kind value port_direction patterns
    if {$kind ne $direction || ($port_direction ne "any" && $port_direction ne $direction)} continue
    foreach pattern $patterns {
      if {[string match $pattern $pin_name]} {
        set found $value
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2{11120,20122,20123}.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(SLICE_LIB)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Once the tree is built the SDC propagates the clocks, so that arrivals
# count from the clock edge at the top's port
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(TOP_SDC)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  set parasitics [file tail $::env(TOP_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Slice clock
# ----------------------------------------------------------------------------

# Mean insertion delay of the slice tree in its view, 0 for a view written
# before the tree
set file [open $::env(SLICE_LIB)]
set view [read $file]
close $file
set scale 1.0
if {[regexp {time_unit\s*:\s*"1ns"} $view]} {
  set scale 1000.0
}
set insertions [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.e]+)"\)} $view]
set insertion 0.0
if {[llength $insertions] > 0} {
  set sum 0.0
  foreach {match value} $insertions {
    set sum [expr {$sum + $value}]
  }
  set insertion [expr {$scale * $sum / ([llength $insertions] / 2)}]
}

# Mean clock arrival in ps at the slice registers: the top's arrival at the
# slice clock pin, midway between early and late, plus the slice insertion.
# Before the tree every register is clocked at the ideal edge.
proc slice_clock {inst} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  set pin [get_pins [get_full_name $inst]/core_clk]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    fail "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [lindex [dict values [dict get $times core_clk]] 0] + $::insertion}]
}

# ----------------------------------------------------------------------------
# Budgets by pin
# ----------------------------------------------------------------------------

# An input uses its arrival after the slice clock. An output uses the time
# from its required time to the capture edge the slice closes against
# (period less setup uncertainty). Neither may exceed the slice budget.
proc unset_time {value} {
  return [expr {![string is double -strict $value] || abs($value) > 1e20}]
}

set slices [get_cells -filter "ref_name == rfa_slice" *]
if {[llength $slices] == 0} {
  fail "no rfa_slice instance in [$block getName]"
}

# The clock pins are read from the timing graph, which is searched first
sta::worst_slack_cmd max

puts [format "%-28s %s" database $::env(CHECK_DB)]
puts [format "%-28s %s" parasitics $parasitics]
puts [format "%-28s %s" "slice view" $::env(SLICE_LIB)]
if {$::clock_tree_built} {
  puts [format "%-28s %.1f ps" "slice insertion in view" $insertion]
} else {
  puts [format "%-28s %s" "clocks" "ideal, no tree built"]
}
puts [format "%-28s %s ps, setup uncertainty %s ps" "slice period" $period $uncertainty]
puts ""
puts [format "%-12s %8s  %-24s %7s %7s %8s  %-24s %7s %7s %8s" \
  instance "clock" "worst input" "used" budget margin "worst output" "used" budget margin]

set failures {}
set over [dict create input 0 output 0 untimed 0]
set unbudgeted {}
foreach inst $slices {
  set name [get_full_name $inst]
  set clock [slice_clock $inst]
  set worst [dict create input {{} 0 0 1e9} output {{} 0 0 1e9}]
  foreach pin [get_pins -of_objects $inst] {
    set pin_name [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction ni {input output} || $pin_name eq "core_clk"} continue
    set limit [budget $pin_name $direction]
    if {$limit eq ""} {
      lappend unbudgeted $pin_name
      continue
    }
    set used ""
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {[unset_time $arrival] || [unset_time $slack]} continue
      if {$direction eq "input"} {
        set time [expr {$arrival - $clock}]
      } else {
        set time [expr {$clock + $period - $uncertainty - ($arrival + $slack)}]
      }
      if {$used eq "" || $time > $used} {
        set used $time
      }
    }
    if {$used eq ""} {
      lappend failures [list -1e9 "$name/$pin_name has a budget but no timed top path"]
      dict incr over untimed
      continue
    }
    set margin [expr {$limit - $used}]
    if {$margin < [lindex [dict get $worst $direction] 3]} {
      dict set worst $direction [list $pin_name $used $limit $margin]
    }
    if {$margin < 0} {
      lappend failures [list $margin [format "%s/%s uses %.2f ps of its %s ps %s budget" \
                                        $name $pin_name $used $limit $direction]]
      dict incr over $direction
    }
  }
  set row [format "%-12s %8.1f" $name $clock]
  foreach direction {input output} {
    lassign [dict get $worst $direction] pin_name used limit margin
    if {$pin_name eq ""} {
      fail "$name: no $direction pin with a budget and a timed path"
    }
    append row [format "  %-24s %7.1f %7s %8.1f" $pin_name $used $limit $margin]
  }
  puts $row
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
puts "pins without a budget: [lsort -unique $unbudgeted]"
# The 20 worst pins are listed, untimed ones first
foreach failure [lrange [lsort -real -index 0 $failures] 0 19] {
  puts "FAIL  [lindex $failure 1]"
}
if {[llength $failures] > 20} {
  puts "FAIL  and [expr {[llength $failures] - 20}] more pins"
}
if {[llength $failures] > 0} {
  puts [format "port budgets: %d inputs and %d outputs over budget, %d untimed" \
    [dict get $over input] [dict get $over output] [dict get $over untimed]]
  exit 1
}
puts "PASS  every slice pin within its budget"
