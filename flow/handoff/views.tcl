# ============================================================================
# views.tcl : top LEF and Liberty views at one corner
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Final top
# ----------------------------------------------------------------------------

read_db $::env(TOP_DB)
foreach library $::env(TOP_LIBS) {
  read_liberty $library
}
read_spef $::env(TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The driving cell is left out because write_timing_model would add its delay
# to every arc, and the derates because the chip derates the view again
set sdc_file [open $::env(TOP_SDC)]
set constraints [read $sdc_file]
close $sdc_file
foreach command {set_driving_cell set_timing_derate} {
  set constraints [regsub -all -line "^\\s*${command}\\s(?:.*\\\\\\n)*.*\$" $constraints ""]
}
if {[regexp -line {^\s*(set_driving_cell|set_timing_derate)\s} $constraints]} {
  error "[file tail $::env(TOP_SDC)]: a driving cell or derate is left in the view constraints"
}
set view_sdc $::env(HANDOFF_WORK)/uyuni_rfa_view_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $constraints
close $sdc_file
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Model and corrected view
set model $::env(HANDOFF_WORK)/uyuni_rfa_model_$corner.lib
set view  $views/uyuni_rfa_$corner.lib
write_timing_model -library_name uyuni_rfa_$corner -cell_name uyuni_rfa $model
source [file dirname [info script]]/tree_paths.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/uyuni_rfa.lef
}
