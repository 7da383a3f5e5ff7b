# ============================================================================
# abstract.tcl : slice LEF and Liberty views at one corner
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(ABSTRACT_CORNER)
set views  $::env(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Slice database
# ----------------------------------------------------------------------------

# The routed slice comes with its extracted parasitics. The placed slice that
# CI stops at has none, so its wires are estimated from placement.
read_db $::env(SLICE_DB)
foreach library $::env(SLICE_LIBS) {
  read_liberty $library
}
set routed [expr {$::env(SLICE_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(SLICE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell is left out because write_timing_model would add its delay
# to every arc. Derates are left out because the top derates the view again,
# and case analysis because the same view serves the shift mode.
set sdc_file [open $::env(SLICE_SDC)]
set constraints [read $sdc_file]
close $sdc_file
foreach command {set_driving_cell set_timing_derate set_case_analysis} {
  set constraints [regsub -all -line "^\\s*${command}\\s(?:.*\\\\\\n)*.*\$" $constraints ""]
}
set abstract_sdc $views/rfa_slice_abstract_$corner.sdc
set sdc_file [open $abstract_sdc w]
puts $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $abstract_sdc

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The routed views carry the insertion delay of the slice tree on its
# extracted wires. The placed slice has no tree, so its clocks stay ideal.
if {$routed} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name rfa_slice_$corner -cell_name rfa_slice $views/rfa_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rfa_slice.lef

  # The obstructions are widened to the whole outline, because the slice may
  # route in the border outside its rows and the top must not route there.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT 0 0 %.3f %.3f ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set lef_file [open $views/rfa_slice.lef]
  set lef [read $lef_file]
  close $lef_file
  set obstructions [string first "  OBS" $lef]
  set tail [string range $lef $obstructions end]
  regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $tail $outline tail
  set lef_file [open $views/rfa_slice.lef w]
  puts -nonewline $lef_file "[string range $lef 0 [expr {$obstructions - 1}]]$tail"
  close $lef_file
}
