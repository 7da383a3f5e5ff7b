# ============================================================================
# pdn.tcl : slice power grid
# ============================================================================

set stage_input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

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

# The top joins the slice on its M6 stripes, which are also its pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply rails run on M4 and meet the M5 stripes that cross them
define_pdn_grid -name data_sram -macro -cells fakeram_256x128 \
  -voltage_domains CORE -halo [lrepeat 4 $halo]
add_pdn_connect -grid data_sram -layers {M4 M5}

# A tag SRAM is only 8.36 um wide, so the core stripes cross it twice and
# its drop was 1.13%. It gets its own M5 stripes at a fifth of the pitch.
define_pdn_grid -name tag_sram -macro -cells fakeregfile_64x64 \
  -voltage_domains CORE -halo [lrepeat 4 $halo]
add_pdn_stripe -grid tag_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# The grid check follows shapes only, so a supply pin left off its net is
# counted here.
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
puts "3_pdn: [expr {[clock seconds] - $stage_start}] s"
