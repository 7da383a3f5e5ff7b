# ============================================================================
# eco_bus.tcl : hold of the coefficient-bus inputs at the flat reference,
# judged on the final extraction of the top
# ============================================================================

# The ECO stage (eco.tcl) repairs these inputs on the routing stage's
# parasitics and then routes every wire again, which moved the port wire of
# cb_in_data[68] by 31.7 ps (run 026). This round reads the final layout
# and its extraction, repairs the bus inputs that are short at the flat
# reference, routes only the nets that changed, and writes the final layout
# again. With nothing short it writes nothing.

set stage_input 6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/eco_timing.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}
set round   $::env(ECO_BUS_ROUND)

annotate $build/6_final.spef

lassign [worst_slacks] setup_before hold_before
lassign [bus_hold 10] bus_before capture
puts [format "Final top: setup %.1f ps, hold %.1f ps, bus inputs %.1f ps at the flat reference, %d registers of station one within the margin" \
  $setup_before $hold_before $bus_before [llength $capture]]

proc summary {lines} {
  write_summary 8_eco_bus_${::round}_summary.txt [concat [list "uyuni_rfa bus-input hold, round $::round, extracted" ""] $lines \
    [list "" [format "%-44s %8d s" "run time" [expr {[clock seconds] - $::stage_start}]]]]
}

if {$bus_before >= 0} {
  summary [list [format "%-44s %8.1f ps" "bus inputs at the flat reference" $bus_before] \
    "nothing short, the final layout stands as written"]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_bus_hold $capture 10
legalize_new_cells $before
fill_gaps

set touched [touched_nets $before]
puts "Bus round nets changed: [dict size $touched]"
# The second round of run 027 stopped here with GRT-0116 (congestion) after
# five hold buffers beside station one, and the stage lost its final layout.
# The detailed router clears such overflow or leaves markers, which the
# route below judges, so the global route may end with congestion.
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drc_report $build/reports/8_eco_bus_${round}_drc.rpt
route_until_clean $drc_report
set violations [drc_violations $drc_report]

# Markers left between the new wires and old ones take every signal wire
# back to the guides, as in the ECO stage
set rerouted_all 0
if {$violations > 0} {
  puts "Bus round: $violations markers left, every signal wire is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_until_clean $drc_report
  set violations [drc_violations $drc_report]
  set rerouted_all 1
}
if {$violations > 0} {
  error "the bus round's route left $violations violations"
}

# ----------------------------------------------------------------------------
# Final layout and reports
# ----------------------------------------------------------------------------

write_extracted_layout
report_worst_paths
lassign [worst_slacks] setup_after hold_after
lassign [bus_hold 10] bus_after
summary [list \
  [format "%-44s %8.1f %8.1f ps" "bus inputs at the flat reference, before and after" $bus_before $bus_after] \
  [format "%-44s %8.1f %8.1f ps" "worst setup slack, before and after" $setup_before $setup_after] \
  [format "%-44s %8.1f %8.1f ps" "worst hold slack, before and after" $hold_before $hold_after] \
  [format "%-44s %8d" "registers repaired" [llength $capture]] \
  [format "%-44s %8d" "nets changed" [dict size $touched]] \
  [format "%-44s %8s" "every signal wire routed again" [expr {$rerouted_all ? "yes" : "no"}]]]
write_final_netlist
