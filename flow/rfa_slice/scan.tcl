# ============================================================================
# scan.tcl : slice scan chains stitched by location
# ============================================================================

set stage_input 4_place.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl

check_constrained

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm core_clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    error "[$inst getName] is not clocked by core_clk, so it cannot share a chain"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] == 0} {
  error "no scan flops found"
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops are split at the median x, chain 0 taking the west half. Each
# chain runs through bands of 4.32 um, starting at the bottom band next to
# the scan pins and turning at the end of every band.
set band [expr {round(4.32 * $dbu)}]
set core_bottom [[$block getCoreArea] yMin]
set by_x [lsort -integer -index 0 $flops]
set half [expr {([llength $by_x] + 1) / 2}]
set halves [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]]

set chains {}
foreach flops_in_half $halves chain {0 1} {
  set keyed {}
  foreach flop $flops_in_half {
    lassign $flop x y inst
    set row [expr {($y - $core_bottom) / $band}]
    set westward [expr {($row % 2 == 0) == ($chain == 0)}]
    lappend keyed [list $row [expr {$westward ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  lappend chains $ordered
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

foreach ordered $chains chain {0 1} {
  stitch_chain $chain $ordered
}

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_constrained

# ----------------------------------------------------------------------------
# Chain checks
# ----------------------------------------------------------------------------

foreach ordered $chains chain {0 1} {
  check_chain $chain $ordered
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source [file dirname [info script]]/../common/spare_cells.tcl
place_spare_cells {
  tag        {u_slice_in u_tag}        {}
  queue      {u_req_queue u_data}      {}
  fill_miss  {u_fill_in u_miss_out}    {}
  row_out    {u_row_out u_rotator}     {}
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build/reports
set wire_length [write_chain_report $build/reports/scan_chains.txt [dict create 0 [lindex $chains 0] 1 [lindex $chains 1]]]

estimate_parasitics -placement
set summary [list \
  "rfa_slice after scan stitching, SS corner, placement parasitics, [file tail $sdc_file]" "" \
  [format "%-22s %9d" "chain 0 flops" [llength [lindex $chains 0]]] \
  [format "%-22s %9d" "chain 1 flops" [llength [lindex $chains 1]]] \
  [format "%-22s %9.0f um" "chain 0 flop to flop" [dict get $wire_length 0]] \
  [format "%-22s %9.0f um" "chain 1 flop to flop" [dict get $wire_length 1]] \
  [format "%-22s %9.1f ps" "setup slack" [expr {1e12 * [sta::worst_slack_cmd max]}]] \
  [format "%-22s %9.1f ps" "hold slack" [expr {1e12 * [sta::worst_slack_cmd min]}]] \
  [format "%-22s %9d s" "run time" [expr {[clock seconds] - $stage_start}]]]
puts [join $summary \n]
set report [open $build/reports/5_scan_summary.txt w]
puts $report [join $summary \n]
close $report

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_db $build/5_scan.odb
puts "5_scan: [expr {[clock seconds] - $stage_start}] s"
