# ============================================================================
# eco.tcl : release 2.0 logic into the release 1.2 top
# ============================================================================

set stage_input 0_start.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../uyuni_rfa/corners.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}

# ----------------------------------------------------------------------------
# Timing of the release
# ----------------------------------------------------------------------------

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

annotate $::env(ECO_START_SPEF)
set before [figures]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# A reference names a new net, the net on a pin of the layout, the net of a
# port, or the clock leaf of a register of the layout
proc reference_net {reference} {
  lassign $reference kind first second third
  switch $kind {
    net {
      set net [$::block findNet $first]
    }
    pin {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "the layout has no $first"
      }
      set iterm [$inst findITerm $second]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm "$second\[$third\]"]
      }
      if {$iterm eq "NULL"} {
        error "$first has no pin $second"
      }
      set net [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm "$first\[$second\]"]
      if {$bterm eq "NULL"} {
        set bterm [$::block findBTerm $first]
      }
      if {$bterm eq "NULL"} {
        error "no port $first"
      }
      set net [$bterm getNet]
    }
    clock {
      set inst [$::block findInst $first]
      if {$inst eq "NULL"} {
        error "the layout has no $first"
      }
      set net [[$inst findITerm CLK] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

# Fill makes room for the new cells, and the global router follows every
# change from here on
remove_fillers
global_route -start_incremental

proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# Gates of the layout that drive nothing before the patch stay, so that only
# logic that the patch leaves without loads is removed
set dead_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock] && [drives_nothing $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch

set added {}
set reconnected {}
set siblings {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set kind [lindex $line 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    register -
    gate {
      lassign $line kind name master_name pins
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "$master_name has no pin $pin"
        }
        $iterm connect [reference_net $reference]
        if {[lindex $reference 0] eq "clock"} {
          dict set siblings $name [lindex $reference 1]
        }
      }
    }
    reconnect {
      lassign $line kind name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "the layout has no $name"
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect [reference_net $reference]
      lappend reconnected $name
    }
    move_loads {
      lassign $line kind from to
      set old_net [reference_net $from]
      set new_net [reference_net $to]
      if {[llength [$old_net getBTerms]] > 0} {
        error "[$old_net getName] reaches a port"
      }
      set moved 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $added [$iterm getInst]] >= 0} continue
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
      if {$moved == 0} {
        error "[$old_net getName] has no load to move"
      }
      lappend reconnected [$old_net getName]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
puts "ECO: [llength $added] cells added, [llength $reconnected] register inputs and nets reconnected"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates of the layout that drive nothing now are removed, repeatedly, with
# the nets that they leave without pins
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    if {[dict exists $dead_before [$inst getName]] || ![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
puts "ECO: [llength $removed] gates of the layout removed as dead"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A new cell starts at the mean place of the cells of the layout on its
# nets, and cells tied only to new cells take the mean of those, in a few
# rounds. A register with no placed neighbour starts at its clock sibling.
set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
proc neighbour_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed [$neighbour getName]]} {
        lappend places [dict get $placed [$neighbour getName]]
      }
    }
  }
  return $places
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
foreach round {1 2 3 4} {
  foreach inst $added {
    set places [neighbour_places $inst $placed]
    if {[llength $places] == 0 && [dict exists $siblings [$inst getName]]} {
      lappend places [[$block findInst [dict get $siblings [$inst getName]]] getLocation]
    }
    if {[llength $places] == 0} continue
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    dict set placed [$inst getName] [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# A new register is clocked from the leaf of the nearest register of the
# layout on the same tree as its sibling, and a leaf takes at most four new
# registers, so that no leaf's load grows much
set leaves {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    dict lappend leaves $tree [list [$inst getLocation] $net]
  }
}
set leaf_load {}
dict for {name sibling} $siblings {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [[$iterm getNet] getName] -> tree]} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach entry [dict get $leaves $tree] {
    lassign $entry place net
    if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= 4} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq {}} {
    error "no clock leaf of $tree has room for $name"
  }
  set net [lindex $best 1]
  $iterm disconnect
  $iterm connect $net
  dict incr leaf_load [$net getName]
}
puts "ECO: [dict size $siblings] new registers on [dict size $leaf_load] clock leaves"

# Only new cells may move: every cell of the layout is locked for the
# legalization and freed after it
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# ----------------------------------------------------------------------------
# Repair of the new logic
# ----------------------------------------------------------------------------

# The nets of the layout keep their extracted parasitics, and new nets have
# only their pins' load here. Repair works to the limits and to a 5 ps hold
# margin, so that the layout's own paths, all of which met sign-off, are
# left alone unless a new load reaches them. Setup is not repaired, because
# repair_timing resized 229 cells of the layout on paths that the ECO never
# touched (trial of this stage); the new logic keeps the structure of the
# gates it copies.
repair_design
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports {scan_en test_mode}]

legalize

# The gaps are filled before routing, because decap placed after it can
# break the spacing to the new wires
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
# Routing
# ----------------------------------------------------------------------------

set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO nets changed: [dict size $touched]"

global_route -end_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed_route can stop with DRT-1231 on a pin that a new neighbour took
# the access from. That net loses its wires, and the route runs again. The
# nets of any marker left are routed once more the same way.
set attempts 0
set marker_rounds 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0 || [incr attempts] > 3} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set touched [$net getName] $net
      puts "ECO route again without the wires of [$net getName], after $pin had no access"
    }
    continue
  }
  set report [open $build/reports/eco_drc.rpt]
  set marker_nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  set marker_nets [lsearch -all -inline -not -regexp $marker_nets {^net:(VDD|VSS)$}]
  if {[llength $marker_nets] == 0 || [incr marker_rounds] > 1} break
  foreach entry $marker_nets {
    set net [$block findNet [string map {\\ {}} [string range $entry 4 end]]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set touched [$net getName] $net
    }
  }
  puts "ECO route again without the wires of [llength $marker_nets] nets with markers"
}

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches, so the layout is saved first
write_db $build/6_final.odb
write_def $build/6_final.def

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
annotate $build/6_final.spef
set after [figures]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report [open $build/reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
}

# Cells of the start and of the result, by name and master
set final_cells {}
foreach inst [$block getInsts] {
  dict set final_cells [$inst getName] [[$inst getMaster] getName]
}
set counts {added 0 removed 0 resized 0 fill_added 0 fill_removed 0}
set lists {added {} removed {} resized {}}
dict for {name master} $final_cells {
  set fill [string match FILLER_* $name]
  if {![dict exists $start_cells $name]} {
    dict incr counts [expr {$fill ? "fill_added" : "added"}]
    if {!$fill} {
      dict lappend lists added "$name $master"
    }
  } elseif {[dict get $start_cells $name] ne $master && !$fill} {
    dict incr counts resized
    dict lappend lists resized "$name [dict get $start_cells $name] $master"
  }
}
dict for {name master} $start_cells {
  if {![dict exists $final_cells $name]} {
    set fill [string match FILLER_* $name]
    dict incr counts [expr {$fill ? "fill_removed" : "removed"}]
    if {!$fill} {
      dict lappend lists removed "$name $master"
    }
  }
}
foreach kind {added removed resized} {
  set file [open $build/reports/eco_cells_$kind.txt w]
  puts $file [join [lsort [dict get $lists $kind]] \n]
  close $file
}

set lines [list "uyuni_rfa release 2.0, functional ECO on release 1.2, extracted" ""]
foreach kind {added removed resized fill_added fill_removed} {
  lappend lines [format "%-36s %8d" "cells $kind" [dict get $counts $kind]]
}
lappend lines [format "%-36s %8d" "inputs and nets reconnected" [llength $reconnected]] \
  [format "%-36s %8d" "nets rerouted" [dict size $touched]] \
  [format "%-36s %8d" "DRC violations" $violations] "" \
  [format "%-36s %8s %8s" "" "before" "after"]
foreach {key label} {
  setup      "setup slack"
  hold       "hold slack"
  hold_shift "hold slack, scan_en and test_mode free"
} {
  foreach corner $corners {
    lappend lines [format "%-36s %8.1f %8.1f ps" "$label, [dict get {slow SS fast FF} $corner]" \
      [dict get $before $key $corner] [dict get $after $key $corner]]
  }
}
lappend lines [format "%-36s %8.1f %8.1f ps" "worst slew slack" [dict get $before slew] [dict get $after slew]] \
  [format "%-36s %8d %8d" "slew or capacitance misses" [dict get $before misses] [dict get $after misses]] \
  "" [format "%-36s %8d s" "run time" [expr {[clock seconds] - $stage_start}]]
write_summary eco_summary.txt $lines

if {$violations > 0} {
  file delete $build/6_final.odb
  error "the ECO route left $violations violations"
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
