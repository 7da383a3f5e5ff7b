# ============================================================================
# eco_timing.tcl : slack figures shared by the top's ECO stage
# (flow/uyuni_rfa/eco.tcl) and its bus-input hold round (eco_bus.tcl)
# ============================================================================

# Sourced after flow/uyuni_rfa/corners.tcl, which defines clock_slack.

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

# Flat timing of both levels counts the slices' registers in the mean clock
# arrival that the port budgets refer to, so there the coefficient-bus inputs
# arrive earlier than in the top alone: its reference pin was 16.9 ps earlier
# at SS than the one that the ECO's own reading picked in run 026 (298.4
# against 315.3 ps). The bus inputs are therefore judged with 20 ps more hold
# uncertainty at the registers that capture them, all in station one.
set ::bus_extra_uncertainty 20.0

# Worst hold slack of the bus inputs with the extra uncertainty, in ps, and
# the clock pins of the registers that capture a bus input within margin_ps
# of it. With no such register the slack is returned as 1e9.
proc bus_hold {margin_ps} {
  set capture {}
  set worst 1e9
  foreach corner $::corners {
    set paths [find_timing_paths -through [get_ports cb_in_*] -corner $corner -path_delay min \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin_ps + $::bus_extra_uncertainty}]]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack] - $::bus_extra_uncertainty)}]
      set register [get_cells -of_objects [$path pin]]
      lappend capture [get_pins -of_objects $register -filter "is_clock"]
    }
  }
  set capture [lsort -unique $capture]
  foreach pin $capture {
    if {![string match u_coef_station_north/* [get_full_name $pin]]} {
      error "bus input captured outside station one at [get_full_name $pin]"
    }
  }
  return [list $worst $capture]
}

# Hold repair of the bus inputs alone, in functional mode, with the extra
# uncertainty on their capture registers. The uncertainty also counts on the
# registers' scan inputs, so it is limited to these registers and taken off
# after the repair.
proc repair_bus_hold {capture margin_ps} {
  if {[llength $capture] == 0} return
  set_clock_uncertainty -hold [expr {8.0 + $::bus_extra_uncertainty}] $capture
  repair_timing -hold -hold_margin $margin_ps
  unset_clock_uncertainty -hold $capture
}
