# ============================================================================
# place.tcl : top placement, repair and slow-corner reports
# ============================================================================

set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(TOP_SLOW_LIBS) {
  read_liberty $library
}
read_db $build/3_pdn.odb
read_sdc $::env(TOP_SDC_FUNC)

# The routing layers are left to the routing stages, because once they are
# set repair_design sizes with their layer RC while the placement estimate
# keeps the platform's wire RC, and long nets stay over the slew limit.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# buffer_ports skips scan_en and test_mode, which the functional SDC holds at
# 0, so their port buffers are inserted one by one.
buffer_ports
foreach port {scan_en test_mode} {
  set net [[[$block findBTerm $port] getNet] getName]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -buffer_name input_$port
}

# Each cb_out pin stands about 120 um down the channel from the south
# station, where no row can hold a repeater, so the wire sets its slew. A
# BUFx2 left 428 ps at SS, a BUFx16f about 300 ps, and the estimates before
# routing read these wires well under their extraction, so repair never
# sized them (run 016). Their port buffers are BUFx16f and kept so.
set bus_drivers {}
foreach bterm [$block getBTerms] {
  if {![string match cb_out_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend bus_drivers [[$iterm getInst] getName]
    }
  }
}
foreach driver $bus_drivers {
  replace_cell $driver BUFx16f_ASAP7_75t_R
}
global_connect
set_dont_touch [get_cells $bus_drivers]
puts "cb_out port buffers set to BUFx16f: [llength $bus_drivers]"

# The nets into those buffers are kept as well. With the pins of release
# 2.2 on the gated netlist, repair_design tried to put a buffer in front of
# one of them (cb_out_data[3], a few um from its station driver) and stopped
# with RSZ-3006, because the buffer's input is dont_touch (run 025).
set bus_inputs {}
foreach driver $bus_drivers {
  lappend bus_inputs [[[$block findInst $driver] findITerm A] getNet]
}
foreach net $bus_inputs {
  $net setDoNotTouch 1
}

# At a target density of 0.60, the placer's last 40 iterations took the
# placement from 230,000 to 435,000 um of HPWL after the RTL change and spread
# every unit over the whole spine, with or without routability mode. Global
# routing then needed 25 extra iterations and read -154 ps of setup. At 0.70
# it ends at 233,000 um, near run 010's 252,000. On the pins of release 2.2
# and the gated netlist the same blow-up came back at 0.70 below an
# overflow of about 0.13 (560,000 um and -145 ps after repair, run 025), so
# global placement stops at an overflow of 0.15 and leaves the rest to the
# detailed placer: 229,000 um, and no setup miss after placement.
global_placement -timing_driven -routability_driven -density 0.70 -overflow 0.15

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# The placer can pull the first stage of a synchronizer towards its far
# source, once 127 um from its second stage with a repair buffer between
# them. Each first stage and the inverter behind it are set beside the
# second stage.
set pairs 0
foreach inst [$block getInsts] {
  if {![string match *_sync/stage1* [$inst getName]]} continue
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set inverter [$load getInst]
    if {![$load isInputSignal] || [$inverter findITerm Y] eq "NULL"} continue
    foreach next [[[$inverter findITerm Y] getNet] getITerms] {
      if {[$next isInputSignal] && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
        lassign [[$next getInst] getLocation] x y
        $inst setLocation $x $y
        $inverter setLocation $x $y
        incr pairs
      }
    }
  }
}
puts "Synchronizer first stages set beside their second: $pairs"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# scan_en and test_mode are freed for the electrical repair, so that their
# trees are built for the shift mode, where they switch. The fill buses run
# up to 200 um from the spine's east end to the west slices' pins. Without a
# length limit and a slew margin, repair_design leaves their drivers at the
# slew limit, and legalization then pushes them over it.
# The clock nets are held for the tree builder. Repaired here, the core_clk
# trunk got an SLVT buffer 70 um from its pin that the tree then kept.
set clock_nets [get_nets {core_clk fabric_clk}]
set_dont_touch $clock_nets

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150 -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_passes 4

# Synthesis leaves about a third of the cells in SLVT, against a limit of a
# quarter. Cells on the half of the paths with the most slack go back to a
# slower threshold voltage, and the slews are repaired again after it.
repair_timing -recover_power 50
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length 150 -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_touch $clock_nets

# optimize_mirroring is left out. After the repairs in the same session it
# mirrored a different set of cells from one run to the next, though it
# repeats on a database read afresh (run 016).
detailed_placement

# The station fences are dropped once their cells are legal, because
# check_placement stops on a fence when the rows do not fill the core.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells and spine utilization
# ----------------------------------------------------------------------------

set cell_count 0
set flop_count 0
set slvt_count 0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Placed cells: %d, of which flops %d and SLVT %d (%.1f%%)" $cell_count $flop_count \
  $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts [format "Spine utilization: %.1f um2 of cells in %.1f um2 of rows, %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

# ----------------------------------------------------------------------------
# Slow-corner setup
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -max_fanout -violators

report_wns -max
report_tns -max
foreach clock {core_clk fabric_clk} {
  puts "Worst setup paths captured by $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 10 -format summary
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

# SRAM views are typical only, and these paths keep 80 ps beyond sign-off
set srams  {}
set slices {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} {
    lappend srams [get_cells [$inst getName]]
  } elseif {$master eq "rfa_slice"} {
    lappend slices [get_cells [$inst getName]]
  }
}
puts "Worst setup paths launched or captured by an SRAM"
report_checks -path_delay max -from $srams -group_path_count 3 -format summary
report_checks -path_delay max -to $srams -group_path_count 3 -format summary
puts "Worst setup paths into and out of the slices"
report_checks -path_delay max -from $slices -group_path_count 3 -format summary
report_checks -path_delay max -to $slices -group_path_count 3 -format summary

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, so the kit's extraction values
# are set before the drop analysis. Each slice counts 32 mW, its SRAMs (19 mW)
# and an estimate for its cells, until its own power run gives a figure. The
# register files count the specification's 1.5 and 2 mW.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach slice $slices {
  set_pdnsim_inst_power -inst [get_name $slice] -power 0.032
}
foreach sram $srams {
  set power [expr {[get_property $sram ref_name] eq "fakeregfile_64x64" ? 0.0015 : 0.002}]
  set_pdnsim_inst_power -inst [get_name $sram] -power $power
}
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
analyze_power_grid -net VDD -source_type BUMPS
analyze_power_grid -net VSS -source_type BUMPS

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/4_place.odb
