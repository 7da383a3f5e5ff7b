# ============================================================================
# spares.tcl : spare cells of a database, place and use
# ============================================================================

foreach library $::env(SPARES_LIBS) {
  read_liberty $library
}
read_db $::env(SPARES_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A spare is used once an output drives a net, or an input has left the
# tie cell of its cluster. A tie cell is used once it drives other cells.
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match spare_*_tielo [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      if {![string match spare_*_tielo [$inst getName]]} {
        return 1
      }
      foreach load [$net getITerms] {
        if {![string match spare_* [[$load getInst] getName]]} {
          return 1
        }
      }
    } elseif {$net eq "NULL" || ![tie_driven $net]} {
      return 1
    }
  }
  return 0
}

set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
}
if {[llength $spare_insts] == 0} {
  error "no spare cell in $::env(SPARES_DB)"
}

# Leakage in nW of each spare from the typical Liberty
utl::teeStringBegin
report_power -instances [get_cells spare_*] -digits 12
set power_table [utl::teeStringEnd]
set leakage {}
foreach line [split $power_table \n] {
  if {[llength $line] == 5 && [string match spare_* [lindex $line 4]]} {
    dict set leakage [lindex $line 4] [expr {1e9 * [lindex $line 2]}]
  }
}

set lines [list [format "%-34s %-22s %9s %9s %-4s %8s %5s %10s" \
  instance master x_um y_um orient area_um2 used leakage_nW]]
set count 0
set used 0
set area 0.0
set leak 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_insts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set is_used [spare_used $inst]
  if {![dict exists $leakage $name]} {
    error "no leakage for $name in report_power"
  }
  set cell_leakage [dict get $leakage $name]
  lappend lines [format "%-34s %-22s %9.3f %9.3f %-4s %8.4f %5s %10.3f" $name [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $cell_area \
    [expr {$is_used ? "yes" : "no"}] $cell_leakage]
  incr count
  incr used $is_used
  set area [expr {$area + $cell_area}]
  set leak [expr {$leak + $cell_leakage}]
}
lappend lines "" [format "%d spare cells, %d used, %.3f um2, %.3f nW leakage at TT" $count $used $area $leak]

# Cells left in each cluster, tie cells apart
set clusters {}
foreach inst $spare_insts {
  if {![regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster] || [string match TIE* [[$inst getMaster] getName]]} continue
  dict incr clusters $cluster 0
  if {![spare_used $inst]} {
    dict incr clusters $cluster
  }
}
lappend lines "" [format "%-20s %s" cluster "cells left, tie cells apart"]
foreach cluster [lsort [dict keys $clusters]] {
  lappend lines [format "%-20s %d" $cluster [dict get $clusters $cluster]]
}

puts [join $lines \n]
set report [open $::env(SPARES_REPORT) w]
puts $report [join $lines \n]
close $report

# The spares that an ECO lists as used must be exactly those in use
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set file [open $::env(SPARES_USED)]
  set listed [lsort [lmap line [lrange [split [string trim [read $file]] \n] 1 end] {lindex $line 0}]]
  close $file
  set in_use [lsort [lmap inst $spare_insts {expr {[spare_used $inst] ? [$inst getName] : [continue]}}]]
  if {$listed ne $in_use} {
    error "spares in use: [llength $in_use] ([lrange $in_use 0 7]), listed by the ECO: [llength $listed] ([lrange $listed 0 7])"
  }
  puts "The [llength $listed] spares that the ECO lists are those in use"
}

if {$::env(SPARES_PLANNED) ne "" && $count != $::env(SPARES_PLANNED)} {
  error "$count spare cells, against the $::env(SPARES_PLANNED) planned"
}
