# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells of one level
# ============================================================================

set db_file $::env(CHECK_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
if {![file readable $db_file]} {
  puts "FAIL  no database at $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Taps, fill and decap are left out because they carry no logic and would
# only dilute the share
set flavours {R L SL}
set counts [dict create R 0 L 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[tcl::mathop::+ {*}[dict values $counts]] + [llength $unknown]}]
puts [format "%-28s %s" database $db_file]
puts [format "%-28s %s" block [$block getName]]
foreach flavour $flavours {
  puts [format "%-28s %d" "cells $flavour" [dict get $counts $flavour]]
}
puts [format "%-28s %d" "cells of no known flavour" [llength $unknown]]
puts [format "%-28s %d" "taps, fill and decap" $physical]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$total == 0} {
  puts "FAIL  no standard cells in [$block getName]"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "FAIL  [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
  puts [format "FAIL  SLVT share %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
  exit 1
}
puts [format "PASS  SLVT share %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
