# ============================================================================
# flat_timing.tcl : timing or clock skew of both levels read flat
# ============================================================================

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set report [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "timing"}]
set sdc_file $::env(FLAT_SDC)
set mode [lindex [split [file tail $sdc_file] .] 1]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

if {$corner ni {slow typical fast} || $report ni {timing skew clock_slew}} {
  fail "FLAT_CORNER must be slow, typical or fast and FLAT_REPORT timing, skew or clock_slew"
}
foreach {file what} [list $::env(FLAT_NETLIST) "top netlist" $::env(FLAT_SPEF) "top parasitics" $sdc_file constraints] {
  if {![file readable $file]} {
    fail "no $what at $file"
  }
}
foreach {variable what} {SLICE_NETLIST "slice netlist" SLICE_SPEF "slice parasitics"} {
  if {[info exists ::env($variable)] && ![file readable $::env($variable)]} {
    fail "no $what at $::env($variable)"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2{11120,20122,20123}.lib*]] {
  read_liberty $lib
}
foreach sram {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(SLICE_NETLIST)]} {
  read_verilog $::env(SLICE_NETLIST)
}
read_verilog $::env(FLAT_NETLIST)
sta::redirect_string_begin
link_design $::env(FLAT_TOP)
set link_log [sta::redirect_string_end]

# Taps, fill and decap have no Liberty and stay black boxes. Any other
# missing cell would leave its paths untimed.
set missing_cells {}
foreach {match cell} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
    lappend missing_cells $cell
  }
}
if {[llength $missing_cells] > 0} {
  fail "no Liberty for [lsort -unique $missing_cells]"
}

set slices [get_cells -filter "ref_name == rfa_slice" *]
if {[info exists ::env(SLICE_NETLIST)] && [llength $slices] != 4} {
  fail "[llength $slices] rfa_slice instances in $::env(FLAT_TOP), expected 4"
}

proc read_parasitics {} {
  read_spef $::env(FLAT_SPEF)
  foreach slice $::slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

read_parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# at_mean_arrival in the SDC propagates the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The top SDC sees the slice through its Liberty view and names only its
# own SRAMs, so the typical-only derate of the slice SRAMs is added here
set typical_srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_srams
set_timing_derate -cell_delay -late  1.10 $typical_srams

# set_load in the SDC counts only once the parasitics are read again, and
# the top's own file alone would leave the nets into the slices partly
# annotated
read_parasitics

# Drivers of nets without a load (unused SRAM outputs, the tree's dummy
# loads) need no parasitics and are left out. A name that cannot be found
# counts as loaded.
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
       $annotation -> unannotated partial]} {
  fail "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
set missing {}
foreach name [split "$unannotated\n$partial" \n] {
  set name [string trim $name]
  if {$name ne "" && [has_load $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded nets without full parasitics, such as [lindex $missing 0]"
}

set title "$::env(FLAT_TOP) read flat, $mode mode, $tag corner, [llength $slices] slice instances"
puts ""
puts $title

# ----------------------------------------------------------------------------
# Timing by clock
# ----------------------------------------------------------------------------

# Worst slack and total negative slack in ps, failing endpoints and the
# worst path, for the paths captured by one clock. A path found is freed by
# the next search, so its figures are taken at once.
proc slack_figures {clock side} {
  set worst [find_timing_paths -to $clock -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    return {}
  }
  set wns [get_property [lindex $worst 0] slack]
  set worst_path "[get_full_name [get_property [lindex $worst 0] startpoint]] to [get_full_name [get_property [lindex $worst 0] endpoint]]"
  set total 0.0
  set failing [find_timing_paths -to $clock -path_delay $side -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
  foreach ending $failing {
    set total [expr {$total + [get_property $ending slack]}]
  }
  return [list $wns $total [llength $failing] $worst_path]
}

if {$report eq "timing"} {
  puts ""
  puts [format "%-12s %10s %10s %7s %10s %10s %7s" "" "setup" "" "" "hold" "" ""]
  puts [format "%-12s %10s %10s %7s %10s %10s %7s" clock "WNS ps" "TNS ps" failing "WNS ps" "TNS ps" failing]
  set failures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set row {}
    foreach side {max min} check {setup hold} {
      set figures [slack_figures $clock $side]
      if {[llength $figures] == 0} {
        fail "no $check paths captured by $name"
      }
      lassign $figures wns total count path
      lappend row [format "%10.1f %10.1f %7d" $wns $total $count]
      if {$wns < 0} {
        lappend failures [format "%s %s WNS %.1f ps, TNS %.1f ps, worst %s" $name $check $wns $total $path]
      }
    }
    puts [format "%-12s %s" $name [join $row " "]]
  }

  # Enable to gate checks of the memory clock gates, whose output drives
  # an SRAM clock pin
  set gate_enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach load $loads {
      if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend gate_enables [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        break
      }
    }
  }
  if {[llength $gate_enables] == 0} {
    fail "no memory clock gate found"
  }
  foreach side {max min} check {setup hold} {
    puts ""
    puts [format "%d memory clock gates, five worst %s checks" [llength $gate_enables] $check]
    puts [format "%9s  %-56s %s" "slack ps" startpoint endpoint]
    foreach path [find_timing_paths -to $gate_enables -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts [format "%9.1f  %-56s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts ""
  foreach failure $failures {
    puts "FAIL  $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "PASS  no setup or hold violation, $mode mode, $tag corner"
  exit 0
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Every pin that a clock port reaches through buffers and gates, up to and
# including the clock pins of registers and SRAMs. The limit of 60 ps holds
# at the typical corner.
if {$report eq "clock_slew"} {
  # The tree is walked on the timing graph from each clock port, through
  # wires and the arcs of buffers, inverters and clock gates, up to the
  # clock pins of registers and SRAMs
  set pins {}
  set seen {}
  set vertices {}
  foreach port [get_ports -quiet {core_clk fabric_clk}] {
    lappend vertices {*}[[sta::get_port_pin $port] vertices]
  }
  while {[llength $vertices] > 0} {
    set vertex [lindex $vertices end]
    set vertices [lrange $vertices 0 end-1]
    set pin [$vertex pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {![$pin is_hierarchical]} {
      lappend pins $pin
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational}} continue
      if {[$edge role] eq "combinational" && ![regexp {^(BUF|INV|ICG|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend vertices [$edge to]
    }
    $edges finish
  }
  if {[llength $pins] == 0} {
    fail "no pin on the clock trees"
  }
  set worst [dict create sink 0.0 tree 0.0]
  set worst_pin [dict create sink "" tree ""]
  set over {}
  set limit 60.0
  foreach pin $pins {
    if {[get_property $pin direction] eq "internal"} continue
    set slew [get_property $pin slew_max]
    set cell [get_cells -quiet -of_objects $pin]
    set kind tree
    if {[llength $cell] > 0 && [get_property $pin direction] eq "input"
        && ![regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
      set kind sink
    }
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  puts ""
  puts [format "%d clock tree pins, worst slew %.1f ps at register and SRAM clock pins (%s), %.1f ps at buffer and gate pins (%s)" \
    [llength $pins] [dict get $worst sink] [dict get $worst_pin sink] [dict get $worst tree] [dict get $worst_pin tree]]
  if {$corner ne "typical"} {
    puts "PASS  clock slew read at $tag, judged at TT only"
    exit 0
  }
  if {[llength $over] > 0} {
    puts [format "FAIL  %d clock tree pins over %.0f ps at TT, the worst %s" [llength $over] $limit \
      [lmap entry [lrange $over 0 2] {format "%s %.1f ps" [lindex $entry 1] [lindex $entry 0]}]]
    exit 1
  }
  puts [format "PASS  every clock tree pin within %.0f ps, %s mode, TT corner" $limit $mode]
  exit 0
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# Each arrival is the mean of its early and late latency at the clock pin.
# A pin belongs to the slice instance whose name prefixes it, else to the
# top. SRAM clock pins behind their gates count as registers.
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals core_clk]} {
  fail "no register clock pin of core_clk"
}
set groups [dict create]
dict for {pin corners} [dict get $arrivals core_clk] {
  set time [expr {1e12 * [lindex [dict values $corners] 0]}]
  set name [get_full_name $pin]
  dict lappend groups design $time
  set level top
  foreach slice $slices {
    if {[string first "[get_full_name $slice]/" $name] == 0} {
      set level [get_full_name $slice]
    }
  }
  dict lappend groups $level $time
}

set budgets [dict create design 100.0 top 60.0]
foreach slice $slices {
  dict set budgets [get_full_name $slice] 40.0
}

puts ""
puts [format "%-24s %7s %10s %10s %10s %10s" "core_clk pins" count "first ps" "last ps" "spread ps" "budget ps"]
set failures {}
dict for {group budget} $budgets {
  if {![dict exists $groups $group]} {
    fail "no core_clk register in $group"
  }
  set times [dict get $groups $group]
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set spread [expr {$last - $first}]
  puts [format "%-24s %7d %10.1f %10.1f %10.1f %10.1f" $group [llength $times] $first $last $spread $budget]
  if {$spread > $budget} {
    lappend failures [format "%s spread %.1f ps, budget %.0f ps" $group $spread $budget]
  }
}
puts ""
foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS  core_clk spread within budget, $tag corner"
