# ============================================================================
# memory_gates.tcl : memory clock gates hung on the register tree
# ============================================================================

# A memory clock gate is an ICG whose output drives one macro clock pin. The
# tree builder would balance the gate's clock pin with the flops and clock
# the macro a gate delay late, so the gate pins are taken off the clock nets
# for the build. Afterwards each gate stands beside its macro pin, fed from
# the input net of the leaf buffer nearest to that pin, so that the gate
# takes the place of a leaf buffer and the macro pin stays a balanced sink.

# The largest gate of the kit keeps the macro pin's slew near a leaf
# buffer's (55 ps at SS, against 86 ps for ICGx5 and 387 ps for ICGx1)
set memory_gate_master ICGx8DC_ASAP7_75t_R

# {gate clock_net macro_iterm} for every memory clock gate
proc memory_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set macro_pins {}
    foreach iterm [$output getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] && [$master getName] ne "rfa_slice"} {
        lappend macro_pins $iterm
      }
    }
    if {[llength $macro_pins] == 0} continue
    if {[llength $macro_pins] != 1 || [llength [$output getITerms]] != 2} {
      error "[$inst getName] drives [llength [$output getITerms]] pins, a memory gate drives one macro pin"
    }
    lappend gates [list $inst [[[$inst findITerm CLK] getNet] getName] [lindex $macro_pins 0]]
  }
  return $gates
}

proc set_aside_memory_gates {gates} {
  foreach gate $gates {
    lassign $gate inst clock_net macro_pin
    [$inst findITerm CLK] disconnect
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
  }
  puts "Memory clock gates set aside: [llength $gates]"
}

# Place of a cell just outside the macro edge nearest to its pin, in DBU
proc beside_pin {macro_pin width height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set box [[$macro_pin getInst] getBBox]
  set gap [expr {round(0.5 * $dbu)}]
  set edges [list \
    [expr {$pin_x - [$box xMin]}] west \
    [expr {[$box xMax] - $pin_x}] east \
    [expr {$pin_y - [$box yMin]}] south \
    [expr {[$box yMax] - $pin_y}] north]
  set side [lindex [lsort -stride 2 -integer -index 0 $edges] 1]
  switch $side {
    west  { return [list [expr {[$box xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]] }
    east  { return [list [expr {[$box xMax] + $gap}] [expr {$pin_y - $height / 2}]] }
    south { return [list [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] }
    north { return [list [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $gap}]] }
  }
}

# leaf_buffers is a dict of clock net name and the leaf buffers of that
# clock's register tree
proc attach_memory_gates {gates leaf_buffers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach gate $gates {
    lassign $gate inst clock_net macro_pin
    lassign [$macro_pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach buffer [dict get $leaf_buffers $clock_net] {
      lassign [$buffer getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $buffer
      }
    }
    [$inst findITerm CLK] connect [[$nearest findITerm A] getNet]
    $inst swapMaster [[ord::get_db] findMaster $::memory_gate_master]
    set master [$inst getMaster]
    lassign [beside_pin $macro_pin [$master getWidth] [$master getHeight]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "%s beside %s/%s, fed beside %s %.1f um from the pin" [$inst getName] \
      [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] [$nearest getName] [expr {$best / double($dbu)}]]
  }
}

# Arrival in ps at a pin, midway between early and late, at one corner
proc memory_pin_arrival {iterm clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * [dict get $times $clock $corner]}]
}

# The gate's delay into a macro pin (about 50 ps at SS for ICGx8DC) is
# longer than a leaf buffer's (about 36 ps), so a gate fed beside a leaf
# buffer clocked its macro 20 to 60 ps after the flops (trial on the placed
# slice). Each gate therefore gets a buffer of its own, placed halfway
# between the driver of its feed net and the gate, so that the buffer and
# the gate stand in for the last levels of the register tree. With the
# buffer beside the driver, the wire to the gate gave up to 101 ps of slew
# at the gate's clock pin at SS, against 51 ps halfway (trials on the placed
# slice). The feed net
# is the output of the buffer one, two or three levels above the leaf
# buffer's driver that lands the macro pin nearest the mean arrival of the
# registers of its clock at SS. The mean is taken again with each trial,
# because the feeds load the tree: the feeds from the root moved the flops'
# mean 25 ps later (trial on the placed slice). Each clock is named after
# its port net.

# Mean arrival in ps at SS of the registers of each clock, macros aside
proc register_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [expr {1e12 * [dict get $corners slow]}]
    }
    dict set means $clock [expr {[::tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  }
  return $means
}

proc place_feed {buffer net gate} {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  lassign [$gate getLocation] gate_x gate_y
  $buffer setLocation [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]
  $buffer setPlacementStatus PLACED
}

proc feed_memory_gates {gates} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster BUFx12_ASAP7_75t_L]

  # Feed nets above each gate's leaf buffer, nearest first
  set feeds {}
  set index 0
  foreach gate $gates {
    lassign $gate inst clock_net macro_pin
    set gate_clock [$inst findITerm CLK]
    set candidates {}
    set net [$gate_clock getNet]
    for {set level 0} {$level < 3} {incr level} {
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set driver [$output getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      if {[$net getFirstOutput] eq "NULL"} break
      lappend candidates $net
    }
    set buffer [odb::dbInst_create $block $master "memory_gate_feed_$index"]
    set gate_net [odb::dbNet_create $block "memory_gate_clock_$index"]
    $gate_net setSigType CLOCK
    [$buffer findITerm Y] connect $gate_net
    $gate_clock disconnect
    $gate_clock connect $gate_net
    dict set feeds [$inst getName] [list $buffer $candidates {} 1e30]
    incr index
  }

  # Each level is tried for every gate at once, and each gate keeps its best
  for {set level 0} {$level < 3} {incr level} {
    dict for {name feed} $feeds {
      lassign $feed buffer candidates
      if {$level >= [llength $candidates]} continue
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $candidates $level]
      place_feed $buffer [lindex $candidates $level] [$block findInst $name]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set targets [register_means]
    foreach gate $gates {
      lassign $gate inst clock_net macro_pin
      lassign [dict get $feeds [$inst getName]] buffer candidates best_level best_miss
      if {$level >= [llength $candidates]} continue
      set miss [expr {abs([memory_pin_arrival $macro_pin $clock_net slow] - [dict get $targets $clock_net])}]
      if {$miss < $best_miss} {
        dict set feeds [$inst getName] [list $buffer $candidates $level $miss]
      }
    }
  }

  dict for {name feed} $feeds {
    lassign $feed buffer candidates level
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $candidates $level]
    place_feed $buffer [lindex $candidates $level] [$block findInst $name]
  }

  # The trials above move every gate at once, so each gate then tries the
  # other levels alone and keeps the one that lands its pin nearest the mean
  foreach gate $gates {
    lassign $gate inst clock_net macro_pin
    lassign [dict get $feeds [$inst getName]] buffer candidates level
    set input [$buffer findITerm A]
    set best_level $level
    set best_miss 1e30
    for {set trial 0} {$trial < [llength $candidates]} {incr trial} {
      $input disconnect
      $input connect [lindex $candidates $trial]
      place_feed $buffer [lindex $candidates $trial] $inst
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set miss [expr {abs([memory_pin_arrival $macro_pin $clock_net slow] - [dict get [register_means] $clock_net])}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_level $trial
      }
    }
    $input disconnect
    $input connect [lindex $candidates $best_level]
    place_feed $buffer [lindex $candidates $best_level] $inst
    dict set feeds [$inst getName] [list $buffer $candidates $best_level $best_miss]
    puts [format "%s fed through %s from the output of %s" [$inst getName] [$buffer getName] \
      [[[[lindex $candidates $best_level] getFirstOutput] getInst] getName]]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set targets [register_means]
  foreach gate $gates {
    lassign $gate inst clock_net macro_pin
    set gate_slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    set macro_slew [get_property [get_pins "[[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]"] slew_max]
    puts [format "%s/%s at %.1f ps, registers' mean %.1f ps at SS, slew %.1f ps at the gate, %.1f ps at the pin" \
      [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName] \
      [memory_pin_arrival $macro_pin $clock_net slow] [dict get $targets $clock_net] $gate_slew $macro_slew]
  }
}
