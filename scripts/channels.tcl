# ============================================================================
# channels.tcl : top channel, spine and margins against the plan
# ============================================================================

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL  no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

set planned [dict create \
  channel 12.0 \
  spine   45.0 \
  west     5.0 \
  east     5.0 \
  south   10.0 \
  north   10.0]

# Plain channels between slices are at most 12 um wide
set widest [dict create channel 12.0]

# The slices snap to the site grid, so a gap may come out up to one site
# short of its plan (the west slices stand at x = 5.04 um, the east margin
# is then 4.96 um)
set rows [$block getRows]
if {[llength $rows] == 0} {
  puts "FAIL  no rows in [$block getName]"
  exit 1
}
set site [microns [[[lindex $rows 0] getSite] getWidth]]

# ----------------------------------------------------------------------------
# Slices by quadrant
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfa_slice"} continue
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set quadrant [expr {$centre_y > $middle_y ? "n" : "s"}][expr {$centre_x > $middle_x ? "e" : "w"}]
  dict lappend slices $quadrant $box
}
foreach quadrant {nw ne sw se} {
  if {![dict exists $slices $quadrant] || [llength [dict get $slices $quadrant]] != 1} {
    puts "FAIL  expected one rfa_slice in each quadrant, found [dict size $slices] quadrants filled"
    exit 1
  }
  set $quadrant [dict get $slices $quadrant]
}

# ----------------------------------------------------------------------------
# Gaps
# ----------------------------------------------------------------------------

set gaps [list \
  channel "north channel"         [expr {[$ne xMin] - [$nw xMax]}] \
  channel "south channel"         [expr {[$se xMin] - [$sw xMax]}] \
  spine   "spine, west column"    [expr {[$nw yMin] - [$sw yMax]}] \
  spine   "spine, east column"    [expr {[$ne yMin] - [$se yMax]}] \
  west    "west margin, north"    [expr {[$nw xMin] - [$die xMin]}] \
  west    "west margin, south"    [expr {[$sw xMin] - [$die xMin]}] \
  east    "east margin, north"    [expr {[$die xMax] - [$ne xMax]}] \
  east    "east margin, south"    [expr {[$die xMax] - [$se xMax]}] \
  south   "south margin, west"    [expr {[$sw yMin] - [$die yMin]}] \
  south   "south margin, east"    [expr {[$se yMin] - [$die yMin]}] \
  north   "north margin, west"    [expr {[$die yMax] - [$nw yMax]}] \
  north   "north margin, east"    [expr {[$die yMax] - [$ne yMax]}]]

puts [format "%-24s %s" database $db_file]
puts [format "%-24s %.3f um" "site width" $site]
puts ""
puts [format "%-24s %10s %10s" gap "width um" "plan um"]
set failures 0
foreach {kind name width} $gaps {
  set width [microns $width]
  set plan [dict get $planned $kind]
  puts [format "%-24s %10.3f %10.3f" $name $width $plan]
  if {$width < $plan - $site - 1e-6} {
    puts [format "FAIL  %s is %.3f um, narrower than the planned %.1f um" $name $width $plan]
    incr failures
  }
  if {[dict exists $widest $kind] && $width > [dict get $widest $kind] + 1e-6} {
    puts [format "FAIL  %s is %.3f um, wider than %.1f um" $name $width [dict get $widest $kind]]
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures > 0} {
  puts "channels: $failures gaps off their plan or limit"
  exit 1
}
puts "PASS  channel, spine and margins as planned, channels at most 12 um"
