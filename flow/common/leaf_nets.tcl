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

# Groups of pins no wider than the diameter (width plus height), cut at the
# widest gap along the longer side, since a branch has few leaf buffers and
# a cut at the median can part a tight cluster
proc branch_groups {pins diameter} {
  lassign [pin_span $pins] width height
  if {[llength $pins] == 1 || $width + $height <= $diameter} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set pins [lsort -real -index $axis $pins]
  set cut 1
  set widest -1.0
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set gap [expr {[lindex $pins $index $axis] - [lindex $pins [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [branch_groups [lrange $pins 0 [expr {$cut - 1}]] $diameter] \
    [branch_groups [lrange $pins $cut end] $diameter]]
}

# A branch net feeds leaf buffers, and the tree builder may hang a load cell
# (clkload*) on it to balance its delay. The leaf buffers of each branch net
# are parted into groups. The branch buffer moves to the centre of the group
# nearest it when one of that group's leaf buffers is farther than
# reach_um, and takes its load cells along. Every other group gets a copy of
# the branch buffer at its centre, fed from the same net, so that each leaf
# buffer stays at the same depth of the tree. Returns the buffers moved and
# the copies made.
proc split_branch_nets {diameter reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaves {}
    set load_cells {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set name [[$iterm getInst] getName]
      if {[string match clkbuf_leaf_* $name]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      } elseif {[string match clkload* $name]} {
        lappend load_cells [$iterm getInst]
      } else {
        set leaves {}
        break
      }
    }
    if {[llength $leaves] > 0} {
      lappend branches [list $net [$driver getInst] $leaves $load_cells]
    }
  }

  set moved 0
  set copies 0
  foreach branch $branches {
    lassign $branch net buffer leaves load_cells
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_x [expr {$buffer_x / double($dbu)}]
    set buffer_y [expr {$buffer_y / double($dbu)}]
    set groups {}
    foreach group [branch_groups $leaves $diameter] {
      set xs [lmap pin $group {lindex $pin 1}]
      set ys [lmap pin $group {lindex $pin 2}]
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set reach 0.0
      foreach x $xs y $ys {
        set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
      }
      lappend groups [list [expr {abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y)}] $group $centre_x $centre_y $reach]
    }
    set groups [lsort -real -index 0 $groups]
    lassign [lindex $groups 0] distance kept centre_x centre_y reach
    if {$reach > $reach_um} {
      set x [expr {round($centre_x * $dbu)}]
      set y [expr {round($centre_y * $dbu)}]
      $buffer setLocation $x $y
      foreach cell $load_cells {
        $cell setLocation $x $y
      }
      puts [format "%s moved to the centre of %d of its %d leaf buffers, farthest %.1f um before" \
        [$buffer getName] [llength $kept] [llength $leaves] $reach]
      incr moved
    }
    set input [[$buffer findITerm A] getNet]
    foreach entry [lrange $groups 1 end] {
      lassign $entry distance group centre_x centre_y
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split_$copies"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$copies"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach pin $group {
        [lindex $pin 0] disconnect
        [lindex $pin 0] connect $copy_net
      }
      $copy setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
      $copy setPlacementStatus PLACED
      puts [format "%s: copy %s at (%.1f, %.1f) for %d leaf buffers" \
        [$buffer getName] [$copy getName] $centre_x $centre_y [llength $group]]
      incr copies
    }
  }
  return [list $moved $copies]
}


# A buffer of a register tree (its output net's name matching net_pattern)
# whose load lies farther than reach_um moves to the centre of the box
# around its driver and its loads, which shares the distance out between
# its input and output nets without adding a buffer. Its driver may then
# take the same step, so the pass runs the given number of times. Returns
# the buffers moved.
proc centre_far_buffers {net_pattern reach_um passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || ![regexp $net_pattern [$net getName]]} continue
      set output [$net getFirstOutput]
      if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} continue
      set buffer [$output getInst]
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL" || [set driver [$input getFirstOutput]] eq "NULL"} continue
      lassign [$output getAvgXY] found buffer_x buffer_y
      lassign [$driver getAvgXY] found driver_x driver_y
      set xs [list $driver_x]
      set ys [list $driver_y]
      set reach 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set reach [expr {max($reach, abs($x - $buffer_x) + abs($y - $buffer_y))}]
      }
      if {$reach <= $reach_um * $dbu} continue
      set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      lassign [$buffer getLocation] x y
      $buffer setLocation [expr {$x + $centre_x - $buffer_x}] [expr {$y + $centre_y - $buffer_y}]
      puts [format "%s moved to (%.1f, %.1f), its farthest load %.1f um away before" [$buffer getName] \
        [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$reach / double($dbu)}]]
      dict set moved [$buffer getName] 1
    }
  }
  return [dict size $moved]
}

