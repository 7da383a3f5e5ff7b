# ============================================================================
# eco_figures.tcl : timing figures before and after a top ECO
# ============================================================================

# Worst setup and hold slack of each corner over both clocks, hold with the
# scan enables free as well, the worst slew slack over both corners and the
# slew and capacitance misses
proc figures {} {
  set result {}
  foreach corner $::corners {
    set setup 1e9
    set hold  1e9
    foreach clock $::clocks {
      set setup [expr {min($setup, [clock_slack $clock $corner max])}]
      set hold  [expr {min($hold,  [clock_slack $clock $corner min])}]
    }
    dict set result setup $corner $setup
    dict set result hold $corner $hold
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach corner $::corners {
    set hold [dict get $result hold $corner]
    foreach clock $::clocks {
      set hold [expr {min($hold, [clock_slack $clock $corner min])}]
    }
    dict set result hold_shift $corner $hold
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  utl::teeStringBegin
  report_check_types -max_slew
  set text [utl::teeStringEnd]
  if {![regexp {([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> slack]} {
    error "no slew check in report_check_types"
  }
  dict set result slew $slack
  dict set result misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return $result
}

# Summary lines that set the figures before and after the stage side by side
proc figure_lines {before after} {
  set lines [list [format "%-36s %8s %8s" "" "before" "after"]]
  foreach {key label} {
    setup      "setup slack"
    hold       "hold slack"
    hold_shift "hold slack, scan_en and test_mode free"
  } {
    foreach corner $::corners {
      lappend lines [format "%-36s %8.1f %8.1f ps" "$label, [dict get {slow SS fast FF} $corner]" \
        [dict get $before $key $corner] [dict get $after $key $corner]]
    }
  }
  lappend lines [format "%-36s %8.1f %8.1f ps" "worst slew slack" [dict get $before slew] [dict get $after slew]] \
    [format "%-36s %8d %8d" "slew or capacitance misses" [dict get $before misses] [dict get $after misses]] \
    "" [format "%-36s %8d s" "run time" [expr {[clock seconds] - $::stage_start}]]
  return $lines
}
