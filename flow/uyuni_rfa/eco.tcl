# ============================================================================
# eco.tcl : timing ECO on the routed top and final views
# ============================================================================

set stage_input 7_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/eco_timing.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

annotate $build/7_route.spef

lassign [worst_slacks] setup_before hold_before
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "Routed top: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" \
  $setup_before $hold_before $electrical_before]

# The bus inputs are judged at the flat reference (eco_timing.tcl). This
# repair is judged on the routing stage's parasitics, and every wire is
# routed again below, so the round in eco_bus.tcl judges them once more on
# the final extraction.
lassign [bus_hold 10] bus_hold_before bus_capture
puts [format "Routed top: hold %.1f ps with the bus inputs at the flat reference, %d registers of station one under the margin" \
  $bus_hold_before [llength $bus_capture]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only new and resized cells move in the legalization (eco_route.tcl)
set changed_nets 0
if {$setup_before < 20 || $hold_before < 0 || $bus_hold_before < 0 || $electrical_before > 0} {
  set before [layout_snapshot]

  # Hold keeps the 10 ps margin of the earlier stages, because the port
  # budgets count from a mean clock arrival that moves by a few ps with each
  # extraction. With 5 ps, three coefficient-bus inputs missed by 2.5 ps.
  remove_fillers
  global_route -start_incremental
  # Every wire is routed again below, and the 132-pin net of a u_req_in
  # repair buffer went from 282 to 368 ps of slew in that route (run 012),
  # so slew is repaired to 30 % below the limit first.
  repair_design -slew_margin 30 -cap_margin 20
  repair_bus_hold $bus_capture 10
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Setup is repaired to 20 ps, because a pu_row_ready path came out of
  # routing at +2 ps (run 016) and each extraction moves slack by a few ps
  repair_timing -setup -setup_margin 20

  legalize_new_cells $before
  fill_gaps

  set touched [touched_nets $before]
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
