# ============================================================================
# image.tcl : ECO top with new and spare cells marked
# ============================================================================

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Only the cells are drawn, so that the marked ones stand out
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false

# The cells that the ECO added, from its report, in the first highlight
# group, and the spare cells among them in the second
set report [open $::env(IMAGE_ADDED)]
set names {}
foreach line [split [read $report] \n] {
  if {$line ne ""} {
    dict set names [string range $line 0 [expr {[string last " " $line] - 1}]] 1
  }
}
close $report
set marked 0
foreach inst [$block getInsts] {
  if {[dict exists $names [$inst getName]]} {
    gui::highlight_inst [$inst getName] [string match spare_* [$inst getName]]
    incr marked
  }
}
if {$marked != [dict size $names]} {
  error "[dict size $names] cells in the report, $marked found"
}

save_image -area $area -width 1200 $::env(IMAGE_FILE)
