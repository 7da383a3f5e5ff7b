# ============================================================================
# eco.tcl : timing ECO on the routed slice and final views
# ============================================================================

set stage_input 7_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

# ----------------------------------------------------------------------------
# Timing of the routed slice
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}
set setup_before [corner_slack slow max]
set hold_before [list [corner_slack slow min] [corner_slack fast min]]

# A round is run when setup misses at SS or hold keeps less than the margin
# that flat timing at the top takes away
set hold_floor 6.0
set round [expr {$setup_before < 0.0 || [tcl::mathfunc::min {*}$hold_before] < $hold_floor}]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
if {$round} {
  set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    [$inst getMaster] getName
  }]]
  remove_fillers

  # Cells that stay are locked, so only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 20
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_masters
  global_connect

  # The router keeps old wires, so the nets of new and resized cells lose
  # theirs and are routed again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental

  detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1
}
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches, so the layout is saved first
write_db $build/6_final.odb
write_def $build/6_final.def

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

write_summary 8_eco_summary.txt [list \
  "rfa_slice timing ECO, [file tail $sdc_file]" "" \
  [format "%-28s %9s" "repair round" [expr {$round ? "run" : "not needed"}]] \
  [format "%-28s %9d" "cells added" $cells_added] "" \
  [format "%-28s %9s %9s" "" "SS" "FF"] \
  [format "%-28s %9.1f %9s ps" "setup slack, routed" $setup_before "-"] \
  [format "%-28s %9.1f %9.1f ps" "hold slack, routed" {*}$hold_before] \
  [format "%-28s %9.1f %9.1f ps" "setup slack, final" [corner_slack slow max] [corner_slack fast max]] \
  [format "%-28s %9.1f %9.1f ps" "hold slack, final" [corner_slack slow min] [corner_slack fast min]] \
  [format "%-28s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]]
puts "8_eco: [expr {[clock seconds] - $stage_start}] s"
