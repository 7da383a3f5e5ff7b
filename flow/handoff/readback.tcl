# ============================================================================
# readback.tcl : hand-off SDC read back in a plain timing session
# ============================================================================

sta::set_thread_count $::env(NUM_CORES)

set sdc    $::env(READBACK_SDC)
set corner $::env(READBACK_CORNER)
set label  "[file tail $sdc] at $corner"

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL  $::label: $message"
}

# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

# A chip team reads the file without the sign-off's arrival procedures, so a
# file that sources them or calls one of them is refused even here, where
# they would load
if {![file isfile $sdc] || ![file readable $sdc]} {
  fail "cannot read $sdc"
  exit 1
}
set sdc_file [open $sdc]
set text [read $sdc_file]
close $sdc_file

set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(?:^|;|\[)\s*source\s+([^\s;\]]+)} $line -> file]} {
    fail "line $number sources $file"
  }
  if {[regexp {\m(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)} $line -> call]} {
    fail "line $number calls $call"
  }
}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_DESIGN)
read_spef $::env(READBACK_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns when a name matches nothing and then drops the
# constraint, so every warning is a failure
set procs [info procs ::*]
set namespaces [namespace children ::]
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
foreach warning [regexp -all -inline -line {^Warning.*$} $output] {
  fail $warning
}
if {$status} {
  fail "read_sdc stopped: $message"
}
foreach proc [info procs ::*] {
  if {$proc ni $procs} {
    fail "the SDC defines the procedure $proc"
  }
}
foreach space [namespace children ::] {
  if {$space ni $namespaces} {
    fail "the SDC defines the namespace $space"
  }
}

# The SPEF is read again, because a load set after it is timed wrongly
read_spef $::env(READBACK_SPEF)

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# write_sdc gives the port delays as the timer holds them, each side marked
set written $::env(READBACK_WORK)/[file rootname [file tail $sdc]]_${corner}_written.sdc
write_sdc -no_timestamp $written
set sdc_file [open $written]
set constraints [string map [list "\\\n" " "] [read $sdc_file]]
close $sdc_file

set delays [dict create]
foreach line [split $constraints \n] {
  if {![regexp {^set_(input|output)_delay .*\[get_ports \{(.+)\}\]\s*$} $line -> kind ports]} continue
  set sides {max min}
  if {[regexp {\s-max\s} $line]} {
    set sides max
  } elseif {[regexp {\s-min\s} $line]} {
    set sides min
  }
  foreach port $ports {
    foreach side $sides {
      dict set delays $port $kind $side 1
    }
  }
}

set ports 0
foreach port [get_ports *] {
  incr ports
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin]} continue
  if {[sta::pin_case_logic_value $pin] in {0 1}} continue
  set direction [get_property $port direction]
  set kinds [dict get {input input output output bidirect {input output}} $direction]
  foreach kind $kinds {
    foreach side {max min} {
      if {![dict exists $delays $name $kind $side]} {
        fail "$direction $name has no $side $kind delay"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through a clock gate whose enable the mode
# holds at 1, so the registers behind it go untimed whatever the SDC says.
# The sign-off times them, so their endpoints are counted apart, each under
# the gate that stops its launch or its capture.
set gates [dict create]
foreach edge [sta::disabled_edges_sorted] {
  set gate_pin [$edge to_pin]
  if {![$edge is_disabled_constant] || [sta::pin_direction $gate_pin] ne "output" ||
      [llength [get_property [$edge from_pin] clocks]] == 0} continue
  foreach pin [get_fanout -from $gate_pin -flat -trace_arcs all] {
    dict set gates [get_full_name $pin] [get_full_name [$gate_pin instance]]
  }
}

# An endpoint that the mode's case analysis holds, or whose clock it stops,
# has nothing to time, and the sign-off counts it as idle. Port delays are
# checked above, and the timer cuts loops wherever the SDC leaves them.
set held 0
set gated [dict create]
foreach finding [sta::check_timing_cmd 0 0 1 1 1 0 1] {
  set unconstrained [string match "*unconstrained endpoints*" [lindex $finding 0]]
  set loose {}
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend loose $name
      continue
    }
    set clocks {}
    set stopped {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        lappend clocks [get_full_name [$edge from_pin]]
        lappend stopped [expr {[sta::pin_sim_logic_value [$edge from_pin]] in {0 1}}]
      }
    }
    $edges finish
    if {[sta::pin_sim_logic_value $pin] in {0 1} || ([llength $stopped] && 0 ni $stopped)} {
      incr held
      continue
    }
    set gate ""
    foreach clock $clocks {
      if {$unconstrained && [dict exists $gates $clock]} {
        set gate [dict get $gates $clock]
      }
    }
    if {$unconstrained && $gate eq ""} {
      foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
        if {[dict exists $gates [get_full_name $start]]} {
          set gate [dict get $gates [get_full_name $start]]
        }
      }
    }
    if {$gate ne ""} {
      dict incr gated $gate
      continue
    }
    lappend loose $name
  }
  if {[llength $loose] > 0} {
    puts [join [concat [lindex $finding 0] $loose] "\n  "]
    fail "[lindex $finding 0] [llength $loose] are not held by case analysis, [lindex $loose 0] among them"
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set unit [sta::unit_scale_abbrev_suffix time]
puts [format "readback: %s, %d ports, %d endpoints, %d held by case analysis" $label $ports [sta::endpoint_count] $held]
dict for {gate count} $gated {
  puts "readback: $label, $count endpoints untimed behind $gate, which the mode holds open"
}
puts [format "readback: %s, worst setup slack %.1f %s, hold %.1f %s" \
  $label [sta::worst_slack -max] $unit [sta::worst_slack -min] $unit]
if {$failures > 0} {
  puts "readback: $label FAILED, $failures problems"
  exit 1
}
puts "readback: $label passed"
