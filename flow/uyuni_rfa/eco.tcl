# ============================================================================
# eco.tcl : timing ECO on the routed top and final views
# ============================================================================

set stage_input 7_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/eco_route.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

annotate $build/7_route.spef

# Worst setup and hold slack over both clocks and corners, hold with the
# scan enables free as well, in ps
proc worst_slacks {} {
  set setup 1e9
  set hold  1e9
  foreach clock $::clocks {
    foreach corner $::corners {
      set setup [expr {min($setup, [clock_slack $clock $corner max])}]
      set hold  [expr {min($hold,  [clock_slack $clock $corner min])}]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach clock $::clocks {
    foreach corner $::corners {
      set hold [expr {min($hold, [clock_slack $clock $corner min])}]
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return [list $setup $hold]
}

lassign [worst_slacks] setup_before hold_before
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Routed top: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  $setup_before $hold_before $electrical_before]

# Flat timing of both levels counts the slices' registers in the mean clock
# arrival that the port budgets refer to, so there the bus inputs arrive
# earlier than here: 23.9 ps at SS in run 026, where three of them missed
# hold by up to 4.5 ps in flat timing alone. Each register of station one
# whose path from a bus input is within 20 ps of the hold margin takes 20 ps
# more hold uncertainty for a first hold repair. The uncertainty also counts
# on the register's scan input, so it is limited to these registers, and
# they lose it before the second repair, the figures and the views.
set bus_capture {}
set bus_hold_before 1e9
foreach corner $corners {
  set paths [find_timing_paths -through [get_ports cb_in_*] -corner $corner -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 30]
  foreach path $paths {
    set bus_hold_before [expr {min($bus_hold_before, [get_property $path slack] - 20)}]
    set register [get_cells -of_objects [$path pin]]
    lappend bus_capture [get_pins -of_objects $register -filter "is_clock"]
  }
}
set bus_capture [lsort -unique $bus_capture]
foreach pin $bus_capture {
  if {![string match u_coef_station_north/* [get_full_name $pin]]} {
    error "bus input captured outside station one at [get_full_name $pin]"
  }
}
puts [format "Routed top: hold %.1f ps with the bus inputs at the flat reference, %d registers of station one under the margin" \
  $bus_hold_before [llength $bus_capture]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each signal net is summed up by its pins, with their cells' masters and
# places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

# Only new and resized cells may move, so every placed cell is locked for the
# legalization and freed after it. A net keeps its wires unless its pins, or
# the cells they belong to, changed.
set changed_nets 0
if {$setup_before < 20 || $hold_before < 0 || $bus_hold_before < 0 || $electrical_before > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }

  # Hold keeps the 10 ps margin of the earlier stages, because the port
  # budgets count from a mean clock arrival that moves by a few ps with each
  # extraction. With 5 ps, three coefficient-bus inputs missed by 2.5 ps.
  remove_fillers
  global_route -start_incremental
  # Every wire is routed again below, and the 132-pin net of a u_req_in
  # repair buffer went from 282 to 368 ps of slew in that route (run 012),
  # so slew is repaired to 30 % below the limit first.
  repair_design -slew_margin 30 -cap_margin 20
  if {[llength $bus_capture] > 0} {
    set_clock_uncertainty -hold 28 $bus_capture
    repair_timing -hold -hold_margin 10
    unset_clock_uncertainty -hold $bus_capture
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Setup is repaired to 20 ps, because a pu_row_ready path came out of
  # routing at +2 ps (run 016) and each extraction moves slack by a few ps
  repair_timing -setup -setup_margin 20

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  fill_gaps

  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set changed_nets [dict size $touched]
  puts "ECO nets changed: $changed_nets"

  global_route -end_incremental

  # Routing only the changed nets left 72 markers in run 010, most of them
  # between the supply rails and clock root nets at the spine's middle row,
  # whose wires the ECO never touched. Every signal wire is routed again on
  # the kept guides, which the first route of this layout did without a
  # marker.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  route_until_clean $build/reports/8_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

write_extracted_layout

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $build/reports/8_eco_drc.rpt] && $changed_nets > 0} {
  set violations [drc_violations $build/reports/8_eco_drc.rpt]
}

report_worst_paths

set figures {}
foreach clock $clocks {
  foreach corner $corners {
    dict set figures setup $clock $corner [clock_slack $clock $corner max]
    dict set figures hold $clock $corner [clock_slack $clock $corner min]
    dict set figures both $clock $corner [clock_spread $clock $corner {top sram slice}]
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach clock $clocks {
  foreach corner $corners {
    dict set figures hold_shift $clock $corner [clock_slack $clock $corner min]
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

set lines [list "uyuni_rfa final, extracted" "" \
  [format "%-36s %8.1f ps" "worst setup slack before the ECO" $setup_before] \
  [format "%-36s %8.1f ps" "worst hold slack before the ECO" $hold_before] \
  [format "%-36s %8d" "slew or capacitance misses before" $electrical_before] \
  [format "%-36s %8d" "slew or capacitance misses after" \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]] \
  [format "%-36s %8d" "nets rerouted" $changed_nets] \
  [format "%-36s %8d" "DRC violations" $violations] "" \
  [format "%-36s %8s %8s" "" "SS" "FF"]]
foreach clock $clocks {
  lappend lines $clock
  foreach {key label} {
    setup      "setup slack"
    hold       "hold slack"
    hold_shift "hold slack, scan_en and test_mode free"
    both       "spread over both levels"
  } {
    lappend lines [format "  %-34s %8.1f %8.1f ps" $label {*}[dict values [dict get $figures $key $clock]]]
  }
}
# The register file views are typical only, so paths into and out of them
# keep 80 ps of setup beyond sign-off
lappend lines "" "register file paths, worst setup slack" [format "  %-34s %8s %8s" "" "in" "out"]
set short 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set worst {in 1e9 out 1e9}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    set side [expr {[$iterm isInputSignal] ? "in" : "out"}]
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && $slack < [dict get $worst $side]} {
      dict set worst $side $slack
    }
  }
  dict for {side slack} $worst {
    if {$slack < 80.0} {
      incr short
    }
  }
  lappend lines [format "  %-34s %8.1f %8.1f ps" [$inst getName] {*}[dict values $worst]]
}
lappend lines [format "%-36s %8d" "register file sides under 80 ps" $short]

lappend lines "" [format "%-36s %8d s" "run time" [expr {[clock seconds] - $stage_start}]]
write_summary 8_eco_summary.txt $lines

if {$violations > 0} {
  file delete $build/6_final.odb
  error "the ECO route left $violations violations"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_final_netlist
