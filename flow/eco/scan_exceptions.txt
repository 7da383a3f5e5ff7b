# ============================================================================
# scan_exceptions.txt : release 2.1 flops kept off the scan chains
# ============================================================================

# An instance name or a glob, then the reason. Only * and ? are wildcards,
# brackets stand for themselves as in bus bits.

# Reset synchronizers
u_core_reset_sync/stages[0]$_DFF_PN0_    reset synchronizer, asynchronous reset that no ASAP7 scan flop has
u_core_reset_sync/stages[1]$_DFF_PN0_    reset synchronizer, asynchronous reset that no ASAP7 scan flop has
u_core_reset_sync/stages[2]$_DFF_PN0_    reset synchronizer, asynchronous reset that no ASAP7 scan flop has
u_fabric_reset_sync/stages[0]$_DFF_PN0_  reset synchronizer, asynchronous reset that no ASAP7 scan flop has
u_fabric_reset_sync/stages[1]$_DFF_PN0_  reset synchronizer, asynchronous reset that no ASAP7 scan flop has
u_fabric_reset_sync/stages[2]$_DFF_PN0_  reset synchronizer, asynchronous reset that no ASAP7 scan flop has

# Spare cells
spare_*_sdfh_*                           spare flop, clock and inputs tied low until a metal-only ECO connects it
