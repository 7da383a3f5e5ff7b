# ============================================================================
# scan_faults.tcl : faulty copies of the placed top for the scan stage
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# second_stage cuts the first stage of the clear acknowledge synchronizer
# from its second stage, and clock puts the first scan flop on a clock net
# without a driver
switch $::env(FAULT) {
  second_stage {
    foreach inst [$block getInsts] {
      if {[string match *u_ack_sync/stage1* [$inst getName]]} {
        set first $inst
      }
    }
    foreach iterm [[[$first findITerm QN] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
  }
  clock {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
      }
    }
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [odb::dbNet_create $block stray_clock]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

file mkdir $::env(FAULT_DIR)
write_db $::env(FAULT_DIR)/4_place.odb
