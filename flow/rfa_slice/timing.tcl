# ============================================================================
# timing.tcl : routed slice timing in one mode, extracted
# ============================================================================

set stage_input 6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
set mode [lindex [split [file tail $sdc_file] .] 1]

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# SRAM paths must keep 80 ps of setup slack at SS, because the views are
# typical
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
# A path found is freed by the next search, so its slack is taken at once.
# In shift, scan_en holds every memory gate open, and the timer then passes
# only the falling edge of the clock through the gate, so no SRAM path is
# timed in that mode. Shift needs no SRAM contents.
proc sram_slack {side} {
  set paths [find_timing_paths -corner slow -path_delay max $side $::srams]
  if {[llength $paths] == 0} {
    if {$::mode eq "func"} {
      error "no SRAM path $side the SRAMs in func mode"
    }
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}
set from_srams [sram_slack -from]
set to_srams [sram_slack -to]

write_summary 8_final_$mode.txt [list \
  "rfa_slice final, extracted, [file tail $sdc_file]" "" \
  [format "%-24s %9s %9s" "" "SS" "FF"] \
  [format "%-24s %9.1f %9.1f ps" "setup slack" [corner_slack slow max] [corner_slack fast max]] \
  [format "%-24s %9.1f %9.1f ps" "hold slack" [corner_slack slow min] [corner_slack fast min]] \
  [format "%-24s %9s %9s ps" "setup slack from SRAMs" $from_srams "-"] \
  [format "%-24s %9s %9s ps" "setup slack into SRAMs" $to_srams "-"]]
