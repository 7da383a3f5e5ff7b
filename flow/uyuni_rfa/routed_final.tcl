# ============================================================================
# routed_final.tcl : routed top written as final when its ECO stops
# ============================================================================

set stage_input 7_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl

# ----------------------------------------------------------------------------
# Final views of the routed database
# ----------------------------------------------------------------------------

# The layout is unchanged since routing, so the routing stage's extraction
# serves as the final parasitics
write_db $build/6_final.odb
write_def $build/6_final.def
file copy -force $build/7_route.spef $build/6_final.spef
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc
puts "routed_final: the ECO stage stopped, so the routed database is the final one"
