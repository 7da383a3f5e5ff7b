# ============================================================================
# cts.tcl : slice clock tree and timing repair at both corners
# ============================================================================

set stage_input 5_scan.odb
source [file dirname [info script]]/corners.tcl

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/memory_gates.tcl
set gates [memory_gates $block]
if {[llength $gates] != 8} {
  error "[llength $gates] memory clock gates, the slice has 8"
}
set_aside_memory_gates $gates

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clusters of up to 30 sinks within 60 um, a buffer every 50 um and
# balanced levels. On the final outline, smaller clusters (16 within 30 um,
# a buffer every 25 um) spread the flops' arrivals over 62 ps at SS, and
# these over 33 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L -balance_levels \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 50
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf buffers at their loads
# ----------------------------------------------------------------------------

# The tree builder leaves some leaf buffers at the edge of their cluster of
# up to 60 um. The routed slice of release 3.0 then saw 40.8 ps of slew at
# such a buffer's output and 75.8 ps at a register 36 um away at SS (68 to
# 70 ps at TT against 60), where leaf nets of the same size with the
# buffer inside kept within 5 ps of their driver. A leaf buffer with a
# register farther than 25 um moves to the centre of the box around its
# registers, which moves that wire to its input net, driven by a buffer of
# the level above.
source [file dirname [info script]]/../common/leaf_nets.tcl
set moved_leaves 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set pins [leaf_pins $net]
  if {[llength $pins] == 0 || [leaf_reach $net $pins] <= 25.0} continue
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set buffer [[$net getFirstOutput] getInst]
  set reach [leaf_reach $net $pins]
  $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  puts [format "%s moved to the centre of its %d registers, farthest %.1f um before and %.1f um after" \
    [$buffer getName] [llength $pins] $reach [leaf_reach $net $pins]]
  incr moved_leaves
}
puts "Leaf buffers moved to their registers: $moved_leaves"

# The nets that feed the leaf buffers then gave up to 66.8 ps at TT at the
# far leaf buffer's input, so their buffers move to their leaf buffers. A
# branch buffer that also drove a load cell of the tree builder (clkload*)
# kept its place in the slice of runs 024 to 026, 49 um from its leaf
# buffers, whose inputs read 67.4 ps at TT in the flat check. Each branch
# net is parted into groups of at most 40 um, its buffer moves with its load
# cells when a leaf buffer of its group is farther than 20 um, and a buffer
# with a load farther than 45 um moves between its driver and its loads, as
# at the top (leaf_nets.tcl).
lassign [split_branch_nets 40.0 20.0] moved_branch_buffers branch_copies
puts "Branch buffers moved to their leaf buffers: $moved_branch_buffers, branch buffer copies: $branch_copies"
puts "Tree buffers moved between their driver and far loads: [centre_far_buffers {_core_clk$} 45.0 2]"
detailed_placement

# Leaf buffers are those that drive flop clock pins
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_buffers $inst
      break
    }
  }
}
if {[llength $leaf_buffers] == 0} {
  error "the clock tree has no leaf buffers"
}

# Each gate stands beside its macro pin and is fed at the depth that clocks
# the macro with the flops. A copy of the leaf buffer at the macro pin
# clocked the SRAMs with the flops in release 2.2.
attach_memory_gates $gates [dict create core_clk $leaf_buffers]
detailed_placement
feed_memory_gates $gates

detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The SDC is read again, so the port delays count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
set setup_before [corner_slack slow max]
set hold_before [list [corner_slack slow min] [corner_slack fast min]]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_timing -setup

# scan_en is freed for hold repair, so that the shift paths are repaired
# too. Hold is repaired to 20 ps beyond the uncertainty, because with 10 ps
# the routed slice kept only 2.8 ps at FF, less than flat timing takes away.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]

# optimize_mirroring is left out. After the repairs in the same session it
# mirrored a different set of cells from one run to the next, though it
# repeats on a database read afresh (run 016).
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_clock_skew -setup
report_clock_skew -hold

set srams {fakeram_256x128 fakeregfile_64x64}
set hold_buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set name [lindex [split [$inst getName] /] end]
  if {[string match hold* $name]} {
    incr hold_buffers
  } elseif {[string match clkbuf* $name]} {
    incr clock_buffers
  }
}

write_summary 6_cts_summary.txt [list \
  "rfa_slice after the clock tree, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-26s %9s %9s" "" "SS" "FF"] \
  [format "%-26s %9.1f %9.1f ps" "clock spread, flops" [clock_spread slow $srams] [clock_spread fast $srams]] \
  [format "%-26s %9.1f %9.1f ps" "clock spread, with SRAMs" [clock_spread slow] [clock_spread fast]] \
  [format "%-26s %9.1f %9s ps" "setup slack before repair" $setup_before "-"] \
  [format "%-26s %9.1f %9.1f ps" "hold slack before repair" {*}$hold_before] \
  [format "%-26s %9.1f %9.1f ps" "setup slack" [corner_slack slow max] [corner_slack fast max]] \
  [format "%-26s %9.1f %9.1f ps" "hold slack" [corner_slack slow min] [corner_slack fast min]] \
  "" \
  [format "%-26s %9d" "clock buffers" $clock_buffers] \
  [format "%-26s %9d" "hold buffers" $hold_buffers] \
  [format "%-26s %9.1f %%" "SLVT share" [slvt_share]] \
  [format "%-26s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/6_cts.odb
puts "6_cts: [expr {[clock seconds] - $stage_start}] s"
