# ============================================================================
# pdn.tcl : top power grid, slice and SRAM straps
# ============================================================================

set_thread_count $::env(NUM_CORES)
set build $::env(TOP_BUILD)

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# The rails climb to M5 only, and each upper layer joins the next at its own
# crossings, so no via stack stands on a rail under the signal layers. M7,
# M8 and the M9 bump straps are in line every 10.8 um from 2.0 um, the pairs
# that the floorplan lines the SRAMs up with.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.456 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 0.4   -pitch 10.8 -offset 2.0 \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default 34 nm pitch break the 45 nm spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A single-cut stack from M9 to M6 is about 23 ohm, against 40 to 60 mA a
# slice. M7 straps therefore cross every M6 pin stripe of the slice with a
# via array, and M8 straps join them to M9 at each crossing. The standard
# cell grid stops at the slice edge on every layer that this grid uses.
define_pdn_grid -name slice -macro -cells rfa_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid slice -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The register files have their supply stripes on M4. M5 straps cross them,
# and M6 straps cross those and meet the M7 stripes of the standard cell
# grid above.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 0.2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The signal pins stand on M4 to M7 at the die edge, where full-width M6
# stripes shorted eight of them. pdngen keeps its stripes out of routing
# obstructions, so a 2 um band along the edge is obstructed for the build
# and cleared after it.
set block [ord::get_db_block]
set die   [$block getDieArea]
set band  [expr {2 * [$block getDbUnitsPerMicron]}]
set edge_bands {}
foreach layer {M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach {x0 y0 x1 y1} [list \
    [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] \
    [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax] \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] \
    [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] {
    lappend edge_bands [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
  }
}

pdngen

foreach obstruction $edge_bands {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# The grid check follows shapes only, so a supply pin left off its net is
# counted here
set loose_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose_supply_pins
    }
  }
}
if {$loose_supply_pins > 0} {
  error "$loose_supply_pins supply pins are on no net"
}
write_db $build/3_pdn.odb
