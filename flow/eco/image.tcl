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
# Spares that a later ECO has used, when IMAGE_USED lists them, go in the
# third group
set used {}
if {[info exists ::env(IMAGE_USED)]} {
  set report [open $::env(IMAGE_USED)]
  foreach line [lrange [split [string trim [read $report]] \n] 1 end] {
    dict set used [lindex $line 0] 1
  }
  close $report
}
set marked 0
foreach inst [$block getInsts] {
  if {[dict exists $names [$inst getName]]} {
    set group [expr {[dict exists $used [$inst getName]] ? 2 : [string match spare_* [$inst getName]]}]
    gui::highlight_inst [$inst getName] $group
    incr marked
  }
}
if {$marked != [dict size $names]} {
  error "[dict size $names] cells in the report, $marked found"
}

save_image -area $area -width 1200 $::env(IMAGE_FILE)
