# ============================================================================
# route.tcl : top routing, fill and extracted timing
# ============================================================================

set stage_input 6_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only the power grid
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The coefficient bus runs in the channels between the slices, whose width
# counts M5 and M7 tracks only. The router took M3 there as well, at 36
# ohm/um against 19 and 13, and cb_out pins saw up to 428 ps of slew at SS
# (run 016). M3 is closed in both channels and in the margins at their ends.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rfa_slice"} {
    lappend slices [$inst getBBox]
  }
}
set die          [$block getDieArea]
set channel_west 1e12
set channel_east 0
set spine_bottom 0
set spine_top    1e12
set end_bottom   1e12
set end_top      0
foreach box $slices {
  if {[$box xMin] < [$die xMax] / 2} {
    set channel_west [expr {min($channel_west, [$box xMax])}]
  } else {
    set channel_east [expr {max($channel_east, [$box xMin])}]
  }
  if {[$box yMin] < [$die yMax] / 2} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    set end_bottom   [expr {min($end_bottom, [$box yMin])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
    set end_top   [expr {max($end_top, [$box yMax])}]
  }
}
set bus_west [expr {($channel_west + $channel_east) / 2 - 16 * $dbu}]
set bus_east [expr {($channel_west + $channel_east) / 2 + 16 * $dbu}]
foreach box [list \
    [list $channel_west 0 $channel_east $spine_bottom] \
    [list $channel_west $spine_top $channel_east [$die yMax]] \
    [list $bus_west 0 $bus_east $end_bottom] \
    [list $bus_west $end_top $bus_east [$die yMax]]] {
  set_global_routing_region_adjustment [lmap value $box {expr {$value / double($dbu)}}] -layer M3 -adjustment 1.0
}

# The router stops with an error when overflow remains after its
# congestion iterations, so a layout that will not route ends here.
utl::teeStringBegin
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/7_route_congestion.rpt
set global_route_log [utl::teeStringEnd]
set overflow "none"
regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_route_log -> overflow

estimate_parasitics -global_routing
set corners {slow fast}
set clocks {core_clk fabric_clk}
set figures {}
foreach clock $clocks {
  foreach corner $corners {
    dict set figures setup_global $clock $corner [clock_slack $clock $corner max]
    dict set figures hold_global $clock $corner [clock_slack $clock $corner min]
  }
  puts [format "%s at global route: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $clock \
    [dict get $figures setup_global $clock slow] {*}[dict values [dict get $figures hold_global $clock]]]
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The routed estimate reads slew, setup and hold worse than the placement
# estimate of the clock tree stage, so all three are repaired again before
# detailed routing, hold with the scan enables free as in that stage. The
# nets that legalization moves are then routed again. Hold keeps 15 ps here,
# because legalization, the second global route and extraction took 11 to
# 14 ps of the 10 ps margin in run 010, and setup keeps 20 ps.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion_repair.rpt

estimate_parasitics -global_routing
foreach clock $clocks {
  foreach corner $corners {
    dict set figures setup_repaired $clock $corner [clock_slack $clock $corner max]
    dict set figures hold_repaired $clock $corner [clock_slack $clock $corner min]
  }
  puts [format "%s repaired at global route: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $clock \
    [dict get $figures setup_repaired $clock slow] {*}[dict values [dict get $figures hold_repaired $clock]]]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold voltage has its own implant, so every flavor needs fill
# cells of its own
set fill_masters {}
foreach flavor {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/reports/7_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# The ASAP7 LEFs carry no antenna rules and the kit has no diode cell, so
# antennas are checked and not repaired
check_antennas

set violations 0
if {[file exists $build/reports/7_route_drc.rpt]} {
  set drc [open $build/reports/7_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}

# extract_parasitics drops the router's patches, so the layout is saved first
write_db $build/7_route.odb
write_def $build/7_route.def

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, and the SPEF is read for each
# corner because a single read leaves the fast corner unannotated
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner $corners {
  read_spef -corner $corner $build/7_route.spef
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
  report_clock_skew -setup -corner $corner -include_internal_latency
  report_clock_skew -hold -corner $corner -include_internal_latency
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}

foreach clock $clocks {
  foreach corner $corners {
    dict set figures both $clock $corner [clock_spread $clock $corner {top sram slice}]
    dict set figures setup $clock $corner [clock_slack $clock $corner max]
    dict set figures hold $clock $corner [clock_slack $clock $corner min]
  }
}

set lines [list "uyuni_rfa after detailed routing" "" \
  [format "%-36s %8s" "global route overflow" $overflow] \
  [format "%-36s %8d" "DRC violations" $violations] "" \
  [format "%-36s %8s %8s" "" "SS" "FF"]]
foreach clock $clocks {
  lappend lines $clock
  foreach {key label} {
    setup_global   "setup slack, global route"
    hold_global    "hold slack, global route"
    setup_repaired "setup slack, repaired"
    hold_repaired  "hold slack, repaired"
    setup          "setup slack, extracted"
    hold           "hold slack, extracted"
    both           "spread over both levels, extracted"
  } {
    lappend lines [format "  %-34s %8.1f %8.1f ps" $label {*}[dict values [dict get $figures $key $clock]]]
  }
}
lappend lines "" [format "%-36s %8d s" "run time" [expr {[clock seconds] - $stage_start}]]
write_summary 7_route_summary.txt $lines

if {$violations > 0} {
  file delete $build/7_route.odb
  error "detailed routing left $violations violations"
}
