# ============================================================================
# late_clock_leaf.sdc : one clock leaf buffer 150 ps slower
# ============================================================================

set late_leaf [lindex [get_cells -filter "ref_name =~ BUF*" clkbuf_leaf_*] 0]
set_assigned_delay -cell 150 \
  -from [get_pins -of_objects $late_leaf -filter "direction == input"] \
  -to   [get_pins -of_objects $late_leaf -filter "direction == output"]
