# ============================================================================
# registers.txt : registers that release 2.0 changes, for the ECO
# ============================================================================

# The arriving row data takes the mid-grey bits in front of the port and
# spare entry registers
insert  u_row_merge/arrive_fill[*]  u_row_merge/arrive_data[*]

# The sample size bit of the order record is built as bit 3 of the same
# entry, from the sample size in place of the slice's high bit
analog  u_order_fifo/entries[*][4]  u_order_fifo/entries[*][3]
analog  u_order_fifo/order_head[4]  u_order_fifo/order_head[3]
leaf    u_translate/address_wide    u_translate/address_slice[1]
