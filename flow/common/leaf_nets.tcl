# ============================================================================
# leaf_nets.tcl : leaf nets of a register tree and their pins
# ============================================================================

# Pins are {iterm x_um y_um}
proc pin_span {pins} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

proc pin_groups {pins diameter} {
  lassign [pin_span $pins] width height
  if {[llength $pins] == 1 || $width + $height <= $diameter} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set pins [lsort -real -index $axis $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [pin_groups [lrange $pins 0 [expr {$half - 1}]] $diameter] \
    [pin_groups [lrange $pins $half end] $diameter]]
}

# Register clock pins of a leaf net, empty when the net has another load
proc leaf_pins {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set driver [$net getFirstOutput]
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $pins
}

# Farthest pin from the leaf buffer, in um
proc leaf_reach {net pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set reach 0.0
  foreach pin $pins {
    set reach [expr {max($reach, abs([lindex $pin 1] - $x / double($dbu)) + abs([lindex $pin 2] - $y / double($dbu)))}]
  }
  return $reach
}

# A buffer that drives leaf buffers and has one farther than reach_um moves
# to the centre of the box around them
proc centre_branch_buffers {reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {![string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    set reach 0
    foreach x $xs y $ys {
      set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
    }
    if {$reach <= $reach_um * $dbu} continue
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $buffer setLocation $centre_x $centre_y
    puts [format "%s moved to the centre of its %d leaf buffers, farthest %.1f um before" \
      [$buffer getName] [llength $xs] [expr {$reach / double($dbu)}]]
    incr moved
  }
  return $moved
}
