# ============================================================================
# eco.tcl : release 2.2 burst check in spare cells, metal only
# ============================================================================

set stage_input 0_start.odb
set ::clock_tree_built 1
source [file dirname [info script]]/../uyuni_rfa/corners.tcl
source [file dirname [info script]]/../common/eco_route.tcl
source [file dirname [info script]]/../common/eco_figures.tcl
set_propagated_clock [all_clocks]

set corners {slow fast}
set clocks  {core_clk fabric_clk}

annotate $::env(ECO_START_SPEF)
set before [figures]

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Every cell with its master, place and orientation, and the pins of every
# signal net, so that the stage can prove that only connections changed
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_states {} {
  set states {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

set cells_before [cell_states]
set nets_before  [net_states]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# The reorder buffer's line ends on axi_rlast. A fourth beat without it
# marks the line failed until its last beat, and a last beat that is not
# the fourth fails the line at once. In the 2.1 netlist write_failed takes
# AND3 u_rob/_740_ of (not clear, not last beat, _386_), where _386_ is
# failed or an erroring beat, and every line_errors entry takes
# failed-or-error as _206_ (through place2967) or its complement _247_.
#
#   not_fourth   = NAND2(write_beat[0], write_beat[1])
#   fourth_valid = NOR2(not beat_valid, not_fourth)
#   hold_failed  = INV(NOR2(_386_, fourth_valid))       to _740_ C
#   line_good    = NOR2(_206_, not_fourth)              to the loads of _247_
#   line_failed  = INV(line_good)                       to place2967 A
#
# Spares come from the cluster by the AXI read and reorder buffer.
set spare_gates {
  spare_axi_rob_nand2_0 u_rob/eco_not_fourth   {A {net u_rob/write_beat[0]} B {net u_rob/write_beat[1]}}
    "fourth-beat test of the beat count"
  spare_axi_rob_nor2_0  u_rob/eco_fourth_valid {A {net u_rob/_164_} B {net u_rob/eco_not_fourth}}
    "a fourth beat arrives"
  spare_axi_rob_nor2_1  u_rob/eco_keep_good    {A {net u_rob/_386_} B {net u_rob/eco_fourth_valid}}
    "write_failed next state, complement"
  spare_axi_rob_inv1_0  u_rob/eco_keep_failed  {A {net u_rob/eco_keep_good}}
    "write_failed next state: failed, an error or a fourth beat without the last"
  spare_axi_rob_nor2_2  u_rob/eco_line_good    {A {net u_rob/_206_} B {net u_rob/eco_not_fourth}}
    "line error data, complement: a last beat on the fourth without error"
  spare_axi_rob_inv1_1  u_rob/eco_line_failed  {A {net u_rob/eco_line_good}}
    "line error data: failed, an error or a last beat that is not the fourth"
}

# Loads that move from a net of the layout to a new net
set moved_loads {
  u_rob/_740_     C  u_rob/eco_keep_failed
  u_rob/place2967 A  u_rob/eco_line_failed
  *               *  {u_rob/_247_ u_rob/eco_line_good}
}

# odb keeps the escaped brackets of bus bits in net names
proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  return $net
}

# The wires of every net as they were, for the nets that the router takes
# up away from the change
set saved_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire] 0
  dict set saved_wires [$net getName] $copy
}

# The new wires stay on M2 to M4, so that the change needs the masks of M1
# to M4 and V1 to V3 alone. Unbounded, the router took the patch's nets up
# to M7 (trial of this stage). The slices' pins on M5 and above keep the
# top layer at M7, so the layers above M4 get no capacity instead.
set_global_routing_layer_adjustment M5-M7 1.0
global_route -start_incremental

set used_spares {}
foreach {spare output_name inputs function} $spare_gates {
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "the layout has no spare $spare"
  }
  # A used spare is logic from here on, so it leaves dont_touch, without
  # which odb refuses its new connections (ODB-0369)
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block $output_name]
  if {$output eq "NULL"} {
    error "net $output_name exists already"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        error "$spare drives [[$iterm getNet] getName] already"
      }
      $iterm connect $output
    }
  }
  foreach {pin reference} $inputs {
    set iterm [$inst findITerm $pin]
    if {![string match spare_*_tie [[$iterm getNet] getName]]} {
      error "$spare/$pin is not tied, so the spare is in use"
    }
    $iterm disconnect
    $iterm connect [find_net [lindex $reference 1]]
  }
  lappend used_spares [list $spare [[$inst getMaster] getName] $output_name $function]
}

foreach {name pin target} $moved_loads {
  if {$name eq "*"} {
    lassign $target from to
    set loads [lmap iterm [[find_net $from] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      error "$from has no load to move"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [find_net $to]
    }
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no $name"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $target]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires
set touched {}
dict for {name pins} [net_states] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
puts "ECO nets changed: [dict size $touched]"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

dict for {name net} [route_until_clean $build/reports/eco_drc.rpt] {
  dict set touched $name $net
}

# A detailed route of the unchanged 2.1 database finds 19 violations of its
# own by the coefficient stations, which sign-off's DRC does not see, and
# reroutes some 35 nets there (trial of this stage). Every net whose pins
# lie more than 10 um from those of the changed nets therefore gets its
# wires of 2.1 back, so that the masks change only where the change is.
proc pin_box {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

set margin [expr {10 * $dbu}]
set change_boxes {}
dict for {name net} $touched {
  lassign [pin_box $net] x0 y0 x1 y1
  lappend change_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
set restored 0
dict for {name copy} $saved_wires {
  if {[dict exists $touched $name]} {
    odb::dbWire_destroy $copy
    continue
  }
  set net [$block findNet $name]
  set box [pin_box $net]
  set near [expr {$box eq {}}]
  lassign $box x0 y0 x1 y1
  foreach change_box $change_boxes {
    if {$near} break
    lassign $change_box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
      set near 1
      break
    }
  }
  if {$near} {
    odb::dbWire_destroy $copy
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
  incr restored
}
puts "ECO: wires of 2.1 put back on $restored nets away from the change"

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

write_extracted_layout
set after [figures]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set violations [drc_violations $build/reports/eco_drc.rpt]
report_worst_paths

# A metal-only change keeps every cell, fill included, with its master,
# place and orientation
set cells_after [cell_states]
set changed_cells {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed_cells "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend changed_cells "$name [dict get $cells_after $name] was $state"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed_cells "$name added"
  }
}

set file [open $build/reports/eco_spares_used.txt w]
puts $file [format "%-24s %-22s %-24s %s" spare master output function]
foreach entry $used_spares {
  puts $file [format "%-24s %-22s %-24s %s" {*}$entry]
}
close $file

# Nets whose pins changed, and nets whose wires differ from the start
# layout's DEF, which the detailed router can change beside the patch
proc def_wiring {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set first [string first "\nNETS " $text]
  set last  [string first "\nEND NETS" $text $first]
  if {$first < 0 || $last < 0 || ![regexp {^\nNETS (\d+) ;} [string range $text $first end] -> count]} {
    error "$path has no NETS section"
  }
  set wiring {}
  foreach entry [lrange [split [regsub -all {\n\s*- } [string range $text $first $last] \x01] \x01] 1 end] {
    dict set wiring [lindex [split $entry] 0] $entry
  }
  if {[dict size $wiring] != $count} {
    error "$path: [dict size $wiring] nets read of $count"
  }
  return $wiring
}

set wiring_before [def_wiring $::env(ECO_START_DEF)]
set wiring_after  [def_wiring $build/6_final.def]
set pins_changed {}
foreach name [dict keys $touched] {
  dict set pins_changed [string map {\\ {}} $name] 1
}
set rerouted {}
dict for {name entry} $wiring_after {
  if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] ne $entry} {
    dict set rerouted $name [expr {[dict exists $pins_changed [string map {\\ {}} $name]] ? "pins" : "wires"}]
  }
}
foreach name [dict keys $pins_changed] {
  if {[lsearch -exact [lmap rerouted_name [dict keys $rerouted] {string map {\\ {}} $rerouted_name}] $name] < 0} {
    error "$name has new pins but the same wires in the DEF"
  }
}
set file [open $build/reports/eco_nets_rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] {
  puts $file [format "%-40s %s" $name [dict get $rerouted $name]]
}
close $file

set lines [list "uyuni_rfa release 2.2, metal-only ECO on release 2.1, extracted" ""]
lappend lines [format "%-36s %8d" "spare cells used" [llength $used_spares]] \
  [format "%-36s %8d" "cells added, removed, moved, resized" [llength $changed_cells]] \
  [format "%-36s %8d" "nets with changed pins" [dict size $touched]] \
  [format "%-36s %8d" "nets rerouted, DEF wiring" [dict size $rerouted]] \
  [format "%-36s %8d" "DRC violations" $violations]
lappend lines "" {*}[figure_lines $before $after]
write_summary eco_summary.txt $lines

if {[llength $changed_cells] > 0} {
  file delete $build/6_final.odb
  error "the metal-only ECO changed [llength $changed_cells] cells: [lrange $changed_cells 0 4]"
}
if {$violations > 0} {
  file delete $build/6_final.odb
  error "the ECO route left $violations violations"
}

write_final_netlist
