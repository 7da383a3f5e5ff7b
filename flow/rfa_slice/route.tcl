# ============================================================================
# route.tcl : slice routing, fill and extraction
# ============================================================================

set stage_input 6_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# M7 and above belong to the top, which joins the slice on its M6 straps
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

utl::teeStringBegin
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build/reports/7_route_congestion.rpt

estimate_parasitics -global_routing
set setup_global [corner_slack slow max]
set hold_global [list [corner_slack slow min] [corner_slack fast min]]

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

# Without this step the extracted slice missed setup by 1 ps at SS and hold
# by 4 ps at FF, on the fill data into the SRAMs. scan_en is freed for the
# hold repair as in the clock tree stage. Slew is repaired first with the
# margin of placement.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_route_congestion.rpt

set global_route_log [utl::teeStringEnd]
set overflow "none"
foreach line [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*\d+} $global_route_log] {
  regexp {(\d+)$} $line -> overflow
}

estimate_parasitics -global_routing
set setup_repaired [corner_slack slow max]
set hold_repaired [list [corner_slack slow min] [corner_slack fast min]]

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

detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1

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

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/7_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_route.spef
}

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_clock_skew -setup
report_clock_skew -hold

set srams {fakeram_256x128 fakeregfile_64x64}
write_summary 7_route_summary.txt [list \
  "rfa_slice after detailed routing, [file tail $sdc_file]" "" \
  [format "%-28s %9s" "global route overflow" $overflow] \
  [format "%-28s %9d" "DRC violations" $violations] "" \
  [format "%-28s %9s %9s" "" "SS" "FF"] \
  [format "%-28s %9.1f %9s ps" "setup slack, global route" $setup_global "-"] \
  [format "%-28s %9.1f %9.1f ps" "hold slack, global route" {*}$hold_global] \
  [format "%-28s %9.1f %9s ps" "setup slack, repaired" $setup_repaired "-"] \
  [format "%-28s %9.1f %9.1f ps" "hold slack, repaired" {*}$hold_repaired] \
  [format "%-28s %9.1f %9.1f ps" "setup slack, extracted" [corner_slack slow max] [corner_slack fast max]] \
  [format "%-28s %9.1f %9.1f ps" "hold slack, extracted" [corner_slack slow min] [corner_slack fast min]] \
  [format "%-28s %9.1f %9.1f ps" "clock spread, flops" [clock_spread slow $srams] [clock_spread fast $srams]] \
  [format "%-28s %9.1f %9.1f ps" "clock spread, with SRAMs" [clock_spread slow] [clock_spread fast]] \
  "" \
  [format "%-28s %9.1f %%" "SLVT share" [slvt_share]] \
  [format "%-28s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]]

puts "7_route: [expr {[clock seconds] - $stage_start}] s"
