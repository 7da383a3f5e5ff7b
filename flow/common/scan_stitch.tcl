# ============================================================================
# scan_stitch.tcl : scan chain stitching, checks and report
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each buffer is dropped at its pin and legalized with the rest afterwards
proc place_at_pin {inst bterm} {
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  $inst setLocation $pin_x $pin_y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# SDFH has only QN, so each flop shifts in the inverse of the state of the
# flop before it, and the chains invert.
proc stitch_chain {chain ordered} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  [$input_buffer findITerm Y] connect $previous
  place_at_pin $input_buffer $scan_in

  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The RTL ties scan_out low through a buffer, which is kept as the port
  # buffer. Its tie cell goes once nothing else uses it.
  set output_buffer ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [[$output_buffer findITerm A] getNet]
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $previous
  place_at_pin $output_buffer $scan_out

  set tie_loads 0
  set tie_cell ""
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_cell [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr tie_loads
    }
  }
  if {$tie_loads == 0 && $tie_cell ne "" && [string match TIELO* [[$tie_cell getMaster] getName]]} {
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie_net
  }
  puts "chain $chain: [llength $ordered] flops"
}

# ----------------------------------------------------------------------------
# Chain check
# ----------------------------------------------------------------------------

# The chain is walked back from its scan_out through SI, and must reach its
# scan_in through exactly the flops of its list. Each flop met on the way is
# also passed to the command in check, where one is given.
proc check_chain {chain ordered {check ""}} {
  set block [ord::get_db_block]
  set walked {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} break
      error "chain $chain: [$net getName] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      if {$check ne ""} {
        {*}$check $driver
      }
      set walked [linsert $walked 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  if {$walked ne $ordered} {
    error "chain $chain: walked [llength $walked] flops from scan_out, expected [llength $ordered] in order"
  }
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

# chains maps each chain to its flops in order. The flop to flop length of
# each chain is returned in um.
proc write_chain_report {file_name chains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $file_name w]
  puts $report "# SI of each flop takes QN of the one before, so each position holds the inverse of the previous."
  puts $report [format "%-5s %-8s %s" chain position instance]
  set wire_length {}
  dict for {chain ordered} $chains {
    set position 0
    set length 0
    set last ""
    foreach flop $ordered {
      puts $report [format "%-5d %-8d %s" $chain $position [string map {\\ ""} [$flop getName]]]
      lassign [$flop getLocation] x y
      if {$last ne ""} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
      incr position
    }
    dict set wire_length $chain [expr {$length / double($dbu)}]
  }
  close $report
  return $wire_length
}
