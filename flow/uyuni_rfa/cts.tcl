# ============================================================================
# cts.tcl : top clock trees and timing repair at both corners
# ============================================================================

set stage_input 5_scan.odb
source [file dirname [info script]]/corners.tcl

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/memory_gates.tcl
set gates [memory_gates $block]
if {[llength $gates] != 6} {
  error "[llength $gates] memory clock gates, the top has 6"
}
set_aside_memory_gates $gates

# Flops clocked straight from each clock port, whose leaf buffers can feed
# the memory gates of that clock
set direct_flops {}
foreach clock {core_clk fabric_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      dict set direct_flops [[$iterm getInst] getName] $clock
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder takes each clock from its pin to the centre of its sinks
# and builds a balanced tree from there. core_clk gets one tree for the top
# registers and one for the four slice clock pins, which starts at the spine
# centre and is balanced to the insertion delay that the slice views give at
# their clock pin. fabric_clk has its sinks at the east end only.
set cluster_diameter 30
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers 25
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf nets with far loads
# ----------------------------------------------------------------------------

# The tree builder leaves a few leaf nets far wider than the cluster
# diameter (138 and 124 um in run 013), and their far registers saw 81 ps of
# clock slew at TT against 60. A leaf net is split when it is wider than
# that or has any load farther than the cluster diameter from its buffer.
# It keeps the group of registers nearest its buffer, the buffer moves to
# that group's centre when the group lies farther than half the diameter,
# and every other register moves to the nearest leaf buffer of the same
# tree that has room. Copies of the leaf buffer were tried first, but their
# inputs lengthened the branch nets and put 26 ps on the top's spread.
source [file dirname [info script]]/../common/leaf_nets.tcl

# Leaf nets of each tree, with only register clock pins as loads
set leaf_nets {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set pins [leaf_pins $net]
  if {[llength $pins] > 0} {
    lassign [[$driver getInst] getLocation] x y
    dict set leaf_nets $net [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $pins] $pins $tree]
  }
}

# A register moves only to a leaf buffer within one diameter of it, and the
# lists follow each move, because a register moved to a buffer that was
# itself moved later ended 83 um from it and saw 74 ps of slew at TT (trial
# of release 3.0). A group with no such buffer gets a copy of its own leaf
# buffer at its centre, fed by the same net.
set leaf_loads 20
set moved_pins 0
set moved_buffers 0
set copies 0
set split_nets 0
foreach net [dict keys $leaf_nets] {
  lassign [dict get $leaf_nets $net] leaf_x leaf_y count pins tree
  lassign [pin_span $pins] width height
  set reach [leaf_reach $net $pins]
  if {$width + $height <= 1.5 * $cluster_diameter && $reach <= $cluster_diameter} continue
  incr split_nets

  set groups {}
  foreach group [pin_groups $pins $cluster_diameter] {
    set centre_x [expr {[::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
    set centre_y [expr {[::tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
    lappend groups [list [expr {abs($centre_x - $leaf_x) + abs($centre_y - $leaf_y)}] $group $centre_x $centre_y]
  }
  set groups [lsort -real -index 0 $groups]
  lassign [lindex $groups 0] kept_distance kept centre_x centre_y
  set buffer [[$net getFirstOutput] getInst]
  if {$kept_distance > $cluster_diameter / 2.0} {
    $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
    set leaf_x $centre_x
    set leaf_y $centre_y
    incr moved_buffers
  }
  set farthest 0.0
  foreach entry [lrange $groups 1 end] {
    lassign $entry distance group centre_x centre_y
    set left {}
    foreach pin $group {
      lassign $pin iterm pin_x pin_y
      set nearest ""
      set best 1e30
      dict for {other candidate} $leaf_nets {
        lassign $candidate other_x other_y other_count other_pins other_tree
        if {$other eq $net || $other_count >= $leaf_loads || $other_tree ne $tree} continue
        set distance [expr {abs($other_x - $pin_x) + abs($other_y - $pin_y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $other
        }
      }
      if {$nearest eq "" || $best > $cluster_diameter} {
        lappend left $pin
        continue
      }
      $iterm disconnect
      $iterm connect $nearest
      set candidate [dict get $leaf_nets $nearest]
      lset candidate 2 [expr {[lindex $candidate 2] + 1}]
      lset candidate 3 [concat [lindex $candidate 3] [list $pin]]
      dict set leaf_nets $nearest $candidate
      set farthest [expr {max($farthest, $best)}]
      incr moved_pins
    }
    if {[llength $left] > 0} {
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$copies"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $copy_net
      foreach pin $left {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $copy_net
      }
      set copy_x [expr {[::tcl::mathop::+ {*}[lmap pin $left {lindex $pin 1}]] / [llength $left]}]
      set copy_y [expr {[::tcl::mathop::+ {*}[lmap pin $left {lindex $pin 2}]] / [llength $left]}]
      $copy setLocation [expr {round($copy_x * $dbu)}] [expr {round($copy_y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  dict set leaf_nets $net [list $leaf_x $leaf_y [llength $kept] $kept $tree]
  puts [format "%s: %.1f um wide and %.1f um tall, loads up to %.1f um from the buffer, registers moved up to %.1f um from their new leaf buffer" \
    [$net getName] $width $height $reach $farthest]
}
puts "Leaf nets split: $split_nets, leaf buffers moved to their loads: $moved_buffers, registers moved to other leaf buffers: $moved_pins, leaf buffer copies: $copies"
set farthest_register 0.0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set pins [leaf_pins $net]
  if {[llength $pins] > 0} {
    set farthest_register [expr {max($farthest_register, [leaf_reach $net $pins])}]
  }
}
puts [format "Farthest register from its leaf buffer: %.1f um" $farthest_register]

# ----------------------------------------------------------------------------
# Branch nets
# ----------------------------------------------------------------------------

# Branch buffers that drove a load cell kept their place, up to 67 um from
# their leaf buffers, and leaf buffers spread over up to 75 um took up to
# 67 ps of slew at SS at their inputs from a centred branch buffer (run
# 026). Each branch net is parted into groups of at most 40 um, and its
# buffer moves when a leaf buffer of its group is farther than 20 um
# (leaf_nets.tcl).
lassign [split_branch_nets 40.0 20.0] moved_branch_buffers branch_copies
puts "Branch buffers moved to their leaf buffers: $moved_branch_buffers, branch buffer copies: $branch_copies"

# The tree builder can hang a cluster on a branch point far from it: once
# the branch buffers stood at their leaf buffers, clkbuf_3_4_0_core_clk_regs
# drove three of them, two 80 um away, and their inputs read 62 ps of slew
# at SS on placement parasitics. A buffer of the register trees with a load
# farther than 45 um moves between its driver and its loads, twice over
# (leaf_nets.tcl).
puts "Register-tree buffers moved between their driver and far loads: [centre_far_buffers {_(core_clk_regs|fabric_clk)$} 45.0 2]"

# ----------------------------------------------------------------------------
# Slice branch buffers
# ----------------------------------------------------------------------------

# The tree builder leaves the buffers that drive the slice clock pins near
# the spine centre, about 52 um from the pins, and the pins saw 81 ps of
# slew at TT. Each buffer is moved to the middle of the pins that it drives,
# which moves that wire to its input net, driven by the branch root.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfa_slice"} continue
  set iterm [$inst findITerm core_clk]
  lassign [$iterm getAvgXY] found x y
  dict lappend slice_pins [[[$iterm getNet] getFirstOutput] getInst] [list $x $y]
}
dict for {buffer pins} $slice_pins {
  set x [expr {round([::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / double([llength $pins]))}]
  $buffer setLocation $x $y
  puts [format "%s moved to the middle of its %d slice clock pins at (%.1f, %.1f)" [$buffer getName] [llength $pins] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Leaf buffers drive the clock pins of flops that were clocked straight from
# a port
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach iterm [$output getITerms] {
    set flop [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [dict exists $direct_flops $flop]} {
      dict lappend leaf_buffers [dict get $direct_flops $flop] $inst
      break
    }
  }
}

# Each gate stands beside its macro pin, and is fed at the depth that clocks
# the macro with the top registers once the station registers have left the
# slice tree (below)
attach_memory_gates $gates $leaf_buffers
detailed_placement

detailed_placement
estimate_parasitics -placement

set clock_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Station clock gates
# ----------------------------------------------------------------------------

# The tree builder hangs the station clock gates on the slice tree, which
# parts from the register tree at the clock pin. The coefficient bus inputs
# count from a register on the register tree, so their hold check had no
# common path to credit, and 5% of OCV on two separate paths of 370 ps took
# 37 ps at SS (run 010). Each gate gets a buffer of its own, fed from the
# register tree at the depth that lands the station registers on the mean
# arrival of the top registers, and the buffers of the old feed go.
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e12 * [dict get $times core_clk slow]}]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$values]] / [llength $values]}]
}

proc station_lateness {station} {
  set top {}
  set gated {}
  dict for {pin arrival} [dict get [clock_arrivals core_clk slow] top] {
    if {[string match $station/out_data* $pin] || [string match $station/out_side* $pin]} {
      lappend gated $arrival
    } elseif {![string match u_coef_station_* $pin]} {
      lappend top $arrival
    }
  }
  return [expr {[mean $gated] - [mean $top]}]
}

set gate_buffer_delay 30.0
set station_figures {}
foreach station {u_coef_station_north u_coef_station_south} {
  set gate [$block findInst $station/u_clock_gate/u_icg]
  set gate_clock [$gate findITerm CLK]
  set lateness [station_lateness $station]
  set target [expr {[pin_arrival $gate_clock] - $lateness - $gate_buffer_delay}]
  lassign [$gate getLocation] gate_x gate_y

  # One ps of arrival counts as much as 5 um of wire to the gate
  set best ""
  set best_cost 1e30
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match *core_clk_regs [$net getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    set cost [expr {abs([pin_arrival $output] - $target) + $distance / 5.0}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }

  set old [$gate_clock getNet]
  set buffer [odb::dbInst_create $block $clock_buffer_master "${station}_gate_clock_buffer"]
  set net [odb::dbNet_create $block "${station}_gate_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $gate_clock disconnect
  $gate_clock connect $net
  lassign [$best getLocation] feed_x feed_y
  $buffer setLocation [expr {($feed_x + $gate_x) / 2}] [expr {($feed_y + $gate_y) / 2}]
  $buffer setPlacementStatus PLACED

  set net $old
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set unloaded [[$net getFirstOutput] getInst]
    set upstream [[$unloaded findITerm A] getNet]
    puts "$station: [$unloaded getName] removed from the old feed"
    odb::dbInst_destroy $unloaded
    odb::dbNet_destroy $net
    set net $upstream
  }
  detailed_placement
  estimate_parasitics -placement
  dict set station_figures $station [list $lateness [station_lateness $station]]
  puts [format "%s registers after the mean arrival: %.1f ps, then %.1f ps fed from %s" \
    $station $lateness [station_lateness $station] [$best getName]]
}

# ----------------------------------------------------------------------------
# Memory clock gate feeds
# ----------------------------------------------------------------------------

# Fed before the station gates, the gates took the mean arrival of the top
# registers with the station registers still on the slice tree, about
# 220 ps late, so every gate took the latest feed on offer (trial on the top
# with the placed slice's views)
feed_memory_gates $gates

# The trunk from the west pin to the spine centre is 160 um long. Its repair
# buffers are kept out of SLVT, because a buffer of another threshold voltage
# scales differently from SS to FF and moves the skew between the corners.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_clock_nets
unset_dont_use $slvt_cells
set_dont_use $::env(TOP_DONT_USE)
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC is read again, so the port delays count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set corners {slow fast}
set clocks {core_clk fabric_clk}
set figures {}
foreach clock $clocks {
  foreach corner $corners {
    dict set figures tree $clock $corner [clock_spread $clock $corner {top sram slice}]
    dict set figures setup_before $clock $corner [clock_slack $clock $corner max]
    dict set figures hold_before $clock $corner [clock_slack $clock $corner min]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired to 10 ps beyond the uncertainty, the margin that flat
# timing of both levels takes away. scan_en and test_mode are freed so that
# the shift paths get their hold repair too. Setup comes after, because the
# hold buffers cost setup on the paths they lengthen.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# optimize_mirroring is left out. After the repairs in the same session it
# mirrored a different set of cells from one run to the next, though it
# repeats on a database read afresh (run 016).
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
  report_clock_skew -setup -corner $corner -include_internal_latency
  report_clock_skew -hold -corner $corner -include_internal_latency
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}

foreach clock $clocks {
  foreach corner $corners {
    dict set figures top $clock $corner [clock_spread $clock $corner top]
    dict set figures both $clock $corner [clock_spread $clock $corner {top sram slice}]
    dict set figures setup $clock $corner [clock_slack $clock $corner max]
    dict set figures hold $clock $corner [clock_slack $clock $corner min]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock $clocks {
  foreach corner $corners {
    dict set figures hold_shift $clock $corner [clock_slack $clock $corner min]
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The spread over both levels is held to 60 ps at each corner
set skew_budget 60.0
set over_budget {}
foreach clock $clocks {
  foreach corner $corners {
    if {[dict get $figures both $clock $corner] > $skew_budget} {
      lappend over_budget "$clock at $corner"
    }
  }
}

set lines [list "uyuni_rfa after the clock trees, placement parasitics" "" \
  [format "%-36s %8s %8s" "" "SS" "FF"] \
  [format "%-36s %8.1f %8.1f ps" "slice insertion delay" {*}[dict values $slice_insertion]]]
foreach clock $clocks {
  lappend lines "" $clock
  foreach {key label} {
    top          "spread over the top registers"
    tree         "spread over both levels, tree only"
    both         "spread over both levels"
    setup_before "setup slack before repair"
    hold_before  "hold slack before repair"
    setup        "setup slack"
    hold         "hold slack"
    hold_shift   "hold slack, scan_en and test_mode free"
  } {
    lappend lines [format "  %-34s %8.1f %8.1f ps" $label {*}[dict values [dict get $figures $key $clock]]]
  }
}

# Buffers from the clock pin to a sink, with their places in um
proc clock_path {iterm} {
  set stops {}
  set net [$iterm getNet]
  while {[set output [$net getFirstOutput]] ne "NULL"} {
    set inst [$output getInst]
    lassign [$inst getLocation] x y
    set stops [linsert $stops 0 [format "%s (%.1f, %.1f)" [$inst getName] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]]
    set net [[$inst findITerm A] getNet]
  }
  return [join $stops " > "]
}

foreach clock $clocks {
  set flop [lindex [dict keys [dict filter $direct_flops value $clock]] 0]
  puts "$clock to $flop: [clock_path [[$block findInst $flop] findITerm CLK]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfa_slice"} {
    puts "core_clk to [$inst getName]: [clock_path [$inst findITerm core_clk]]"
  }
}

# Worst slew at the inputs of the tree's buffers, inverters and gates, the
# pins whose slew the check of both trees at TT judges besides the clock pins
# of registers and SRAMs. Placement parasitics read lower than extraction.
set tree_slew 0.0
set tree_slew_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $tree_slew} {
      set tree_slew $slew
      set tree_slew_pin $name
    }
  }
}

set hold_buffers 0
set clock_buffers 0
set slvt_clock_cells 0
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {[string match hold* $name]} {
    incr hold_buffers
  } elseif {[string match clkbuf* $name] || [string match sram_clock_buffer* $name]} {
    incr clock_buffers
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" && \
      [string match *_SL [[$inst getMaster] getName]]} {
    incr slvt_clock_cells
  }
}
lappend lines ""
dict for {station figures} $station_figures {
  lappend lines [format "%-36s %8.1f %8.1f ps" "$station lateness, before and after" {*}$figures]
}
lappend lines "" \
  [format "%-36s %8d" "clock buffers" $clock_buffers] \
  [format "%-36s %8d" "SLVT cells on clock nets" $slvt_clock_cells] \
  [format "%-36s %8d" "hold buffers" $hold_buffers] \
  [format "%-36s %8.1f ps at %s" "slew at tree cell inputs, SS" $tree_slew $tree_slew_pin] \
  [format "%-36s %8s" "spread over 60 ps" [expr {[llength $over_budget] ? [join $over_budget ", "] : "none"}]] \
  [format "%-36s %8d s" "run time" [expr {[clock seconds] - $stage_start}]]
write_summary 6_cts_summary.txt $lines

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/6_cts.odb
