# ============================================================================
# images.tcl : floorplan, placement and routing pictures of the top
# ============================================================================

read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The M8 and M9 straps would hide everything below them
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/Physical/*" visible false

if {$::env(IMAGE_KIND) in {placed routed}} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

save_image -area $area -width 1200 $::env(IMAGE_FILE)
