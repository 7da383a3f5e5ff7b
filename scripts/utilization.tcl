# ============================================================================
# utilization.tcl : slice utilization and outline aspect ratio
# ============================================================================

set db_file $::env(CHECK_DB)
if {![file readable $db_file]} {
  puts "FAIL  no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc area {width height} {
  global dbu
  return [expr {double($width) * $height / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
  } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $inst_area}]
  }
}
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
set aspect_error [expr {100.0 * ($aspect / (4.0 / 3.0) - 1.0)}]

puts [format "%-24s %s" database $db_file]
puts [format "%-24s %.3f x %.3f um" outline $die_width $die_height]
puts [format "%-24s %.1f um2" "standard cells" $cell_area]
puts [format "%-24s %.1f um2" macros $macro_area]
puts [format "%-24s %.1f um2" core $core_area]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {abs($utilization - 53.0) <= 1.0} {
  puts [format "pass  utilization %.1f%%, target 53%% within 1 point" $utilization]
} else {
  puts [format "FAIL  utilization %.1f%%, target 53%% within 1 point" $utilization]
  incr failures
}

if {abs($aspect_error) <= 1.0} {
  puts [format "pass  aspect ratio %.4f, %+.2f%% from 4:3" $aspect $aspect_error]
} else {
  puts [format "FAIL  aspect ratio %.4f, %+.2f%% from 4:3" $aspect $aspect_error]
  incr failures
}

if {$failures > 0} {
  puts "utilization: $failures failed"
  exit 1
}
puts "utilization: all passed"
