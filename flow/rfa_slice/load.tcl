# ============================================================================
# load.tcl : slow-corner libraries and a stage's database
# ============================================================================

set build $::env(SLICE_BUILD)
set stage_start [clock seconds]
set_thread_count $::env(NUM_CORES)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Synthesis keeps the module hierarchy for names only. The floorplan links
# its netlist flat, so that the scan flop swap leaves no module port behind.
if {[file extension $stage_input] eq ".v"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]] {
    read_lef $lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_verilog $build/$stage_input
  link_design rfa_slice
} else {
  read_db $build/$stage_input
}
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7*}]
read_sdc $::env(ROOT)/flow/constraints/rfa_slice.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
