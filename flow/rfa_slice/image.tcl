# ============================================================================
# image.tcl : routed slice picture
# ============================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Fill and supply shapes would hide the signal routing
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

save_image -area $area -width 1200 $::env(IMAGE_FILE)
