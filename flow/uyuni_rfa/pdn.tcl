# ============================================================================
# pdn.tcl : spine rails, die mesh and slice straps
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
# Spine rails and die straps
# ----------------------------------------------------------------------------

# M9 covers the whole die and carries the bumps. The spine's rails reach it
# through stacked vias. M8 runs only over the macros, because pdngen takes a
# first strap layer parallel to the rails as a gap in the grid.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0 -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M9}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A single-cut stack from M9 to M6 is about 23 ohm, against 40 to 60 mA a
# slice. M7 straps therefore cross every M6 pin stripe of the slice with a
# via array, and M8 straps join them to M9 at each crossing.
define_pdn_grid -name slice -macro -cells rfa_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid slice -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
# V6 cuts at the default 34 nm pitch break the 45 nm spacing rule
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire rules
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The register files have their supply stripes on M4. M5 straps cross them,
# M6 straps cross those, and stacked vias join M6 to the pair of M9 straps
# that the floorplan lines up with every macro.
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.2
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M9}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/3_pdn.odb
