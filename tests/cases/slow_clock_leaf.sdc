# ============================================================================
# slow_clock_leaf.sdc : one clock leaf buffer with a 100 ps output edge
# ============================================================================

set slow_leaf [lindex [get_cells -filter "ref_name =~ BUF*" clkbuf_leaf_*] 0]
set_assigned_transition 100 [get_pins -of_objects $slow_leaf -filter "direction == output"]
