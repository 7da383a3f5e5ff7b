# ============================================================================
# slvt_swap.tcl : copy of a database with every cell in SLVT
# ============================================================================

read_db $::env(CHECK_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SWAPPED_DB)
