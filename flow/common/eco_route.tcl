# ============================================================================
# eco_route.tcl : annotation, fill, routing, extraction and reports shared by
# the top's timing ECO (flow/uyuni_rfa/eco.tcl) and any functional ECO on a
# released top
# ============================================================================

# Sourced after flow/uyuni_rfa/corners.tcl, which reads the database and sets
# ::build, ::block and ::corners.

# The port budgets count from the mean clock arrival, so the SDC is read
# again on the extracted tree. Its set_load then needs the SPEF once more.
proc annotate {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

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

# Masters of the cells and pins of the signal nets, before an edit
proc layout_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells nets $nets]
}

# Only new and resized cells may move, so every placed cell that the snapshot
# holds with the same master is locked for the legalization and freed after
proc legalize_new_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets whose pins, or the cells they belong to, changed since the
# snapshot, as a dict of name and net
proc touched_nets {snapshot} {
  set nets [dict get $snapshot nets]
  set touched {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# The gaps are filled before routing, because decap placed after it can
# break the spacing to the new wires
proc fill_gaps {} {
  set fill_masters {}
  foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
}

# detailed_route can stop with DRT-1231 on a pin that a new neighbour took
# the access from. That net loses its wires, and the route runs again. The
# nets of any marker left are routed once more the same way. Returns the
# nets whose wires were taken for a second route, as a dict of name and net.
proc route_until_clean {drc_report} {
  set again {}
  set attempts 0
  set marker_rounds 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {[llength $pins] == 0 || [incr attempts] > 3} {
        error $message
      }
      foreach {match pin} $pins {
        set slash [string last / $pin]
        set iterm [[$::block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set again [$net getName] $net
        puts "ECO route again without the wires of [$net getName], after $pin had no access"
      }
      continue
    }
    set report [open $drc_report]
    set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
    close $report
    set marker_nets [lsearch -all -inline -not -regexp $marker_nets {^net:(VDD|VSS)$}]
    if {[llength $marker_nets] == 0 || [incr marker_rounds] > 1} break
    foreach entry $marker_nets {
      set net [$::block findNet [string map {\\ {}} [string range $entry 4 end]]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set again [$net getName] $net
      }
    }
    puts "ECO route again without the wires of [llength $marker_nets] nets with markers"
  }
  return $again
}

# extract_parasitics drops the router's patches, so the layout is saved first
proc write_extracted_layout {} {
  write_db $::build/6_final.odb
  write_def $::build/6_final.def

  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::build/6_final.spef
  annotate $::build/6_final.spef
}

# Violators and the three worst paths of each group, corner and side, into
# the log
proc report_worst_paths {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  foreach corner $::corners {
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
    report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  }
}

# Number of violations in a detailed router's report
proc drc_violations {drc_report} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $violations
}

proc write_final_netlist {} {
  write_verilog $::build/6_final.v
  write_sdc $::build/6_final.sdc
}
