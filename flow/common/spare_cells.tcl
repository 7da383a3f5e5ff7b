# ============================================================================
# spare_cells.tcl : spare cell clusters beside the logic units
# ============================================================================

# A cluster stands beside each group of units, at the mean place of their
# cells (with west_of in um, of those west of it). A tie cell holds every
# input low, clock pins included, the outputs stay open, and the names start
# with spare_ so that a metal-only ECO finds them. The spare flops are on no
# scan chain.
set spare_mix {
  inv1   INVx1_ASAP7_75t_R    2
  inv3   INVx3_ASAP7_75t_R    2
  buf2   BUFx2_ASAP7_75t_R    2
  buf4   BUFx4f_ASAP7_75t_L   2
  nand2  NAND2x1_ASAP7_75t_R  3
  nor2   NOR2x1_ASAP7_75t_R   3
  aoi21  AOI21x1_ASAP7_75t_R  2
  oai21  OAI21x1_ASAP7_75t_R  2
  xor2   XOR2x2_ASAP7_75t_R   1
  sdfh   SDFHx1_ASAP7_75t_L   1
  tiehi  TIEHIx1_ASAP7_75t_L  1
}

proc place_spare_cells {clusters} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set spares {}
  foreach {cluster units west_of} $clusters {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      if {![regexp {^([^/]+)/} [$inst getName] -> unit] || $unit ni $units} continue
      lassign [$inst getLocation] x y
      if {$west_of ne {} && $x > $west_of * $dbu} continue
      incr count
      incr sum_x $x
      incr sum_y $y
    }
    if {$count == 0} {
      error "spare cluster $cluster: no cell of $units"
    }
    set center_x [expr {$sum_x / $count}]
    set center_y [expr {$sum_y / $count}]

    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tielo]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name copies} $::spare_mix {
      for {set index 0} {$index < $copies} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }

    # Started in a small block around the center, and legalized below
    set slot 0
    foreach inst $members {
      set x [expr {$center_x + (($slot % 6) - 3) * round(1.5 * $dbu)}]
      set y [expr {$center_y + (($slot / 6) - 2) * round(0.27 * $dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr slot
    }
    dict set spares $cluster $members
  }

  # Spares take free sites with every other cell locked
  set spare_cells [concat {*}[dict values $spares]]
  set spare_names {}
  foreach inst $spare_cells {
    dict set spare_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $spare_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Repair must leave the spares alone, but global_connect skips a
  # dont_touch cell (ODB-0383), so the supply pins are connected first
  global_connect
  foreach inst $spare_cells {
    $inst setDoNotTouch 1
  }
  puts "[llength $spare_cells] spare cells in [dict size $spares] clusters"
  return $spare_cells
}
