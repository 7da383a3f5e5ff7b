# ============================================================================
# uyuni_rfa.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period 5000 [get_ports core_clk]
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held on throughout shift
set_case_analysis 1 [get_ports scan_en]

# Test mode is held on throughout shift
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their delays carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is held to the library's 320 ps, so that repair buffers the
# long port wires and the sign-off counts the ports with the cell pins
set_max_transition 320 [get_ports *]

# ----------------------------------------------------------------------------
# Prediction unit port, west, core_clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set pu_inputs [get_ports -filter "direction == input" pu_*]
set pu_outputs [get_ports -filter "direction == output" pu_*]

set_input_delay  {*}$core_outside -max 425 $pu_inputs
set_input_delay  {*}$core_outside -min 0   $pu_inputs
set_output_delay {*}$core_outside -max 425 $pu_outputs
set_output_delay {*}$core_outside -min 0   $pu_outputs

# ----------------------------------------------------------------------------
# Coefficient bus, north in and south out, core_clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 470 [get_ports cb_in_*]
set_input_delay  {*}$core_outside -min 0   [get_ports cb_in_*]
set_output_delay {*}$core_outside -max 470 [get_ports cb_out_*]
set_output_delay {*}$core_outside -min 0   [get_ports cb_out_*]

# ----------------------------------------------------------------------------
# AXI read port, east, fabric_clk
# ----------------------------------------------------------------------------

set fabric_outside [at_mean_arrival fabric_clk]

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$fabric_outside -max 690 $axi_inputs
set_input_delay  {*}$fabric_outside -min 0   $axi_inputs
set_output_delay {*}$fabric_outside -max 690 $axi_outputs
set_output_delay {*}$fabric_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives scan_in and samples scan_out on the 5000 ps shift clock.
# It and the board take a quarter of the period on each side, 1250 ps, which
# leaves half of the period for the route between a port and the end of its
# chain across the die. Chains 0 to 10 are clocked by core_clk and chain 11
# by fabric_clk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10}
set core_scan_inputs [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]

set_input_delay  {*}$core_outside   -max 1250 $core_scan_inputs
set_input_delay  {*}$core_outside   -min 0    $core_scan_inputs
set_output_delay {*}$core_outside   -max 1250 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0    $core_scan_outputs
set_input_delay  {*}$fabric_outside -max 1250 [get_ports {scan_in[11]}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {scan_in[11]}]
set_output_delay {*}$fabric_outside -max 1250 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {scan_out[11]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset port drives the synchronous resets of its domain
# directly, so the tester times it like a scan input. Its clear of the reset
# synchronizer and its entry into the other domain stay asynchronous, and
# are bounded as in functional mode.
set reset_synchronizers [get_pins -hierarchical -filter "full_name =~ *stages*/RESETN" *]

set_input_delay {*}$core_outside   -max 1250 [get_ports core_rst_n]
set_input_delay {*}$core_outside   -min 0    [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 1250 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0    [get_ports fabric_rst_n]

# Asynchronous assertion of core_rst_n. The bound counts the tester's
# 1250 ps input delay, so 943 ps stay on chip as in functional mode.
set_max_delay 2193 -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_synchronizers
# No removal check on the asynchronous core_rst_n
set_false_path -hold -from [get_ports core_rst_n] -to $reset_synchronizers

# Asynchronous assertion of fabric_rst_n, bounded as core_rst_n
set_max_delay 2193 -ignore_clock_latency -from [get_ports fabric_rst_n] -to $reset_synchronizers
# No removal check on the asynchronous fabric_rst_n
set_false_path -hold -from [get_ports fabric_rst_n] -to $reset_synchronizers

# ----------------------------------------------------------------------------
# Clock domain crossing
# ----------------------------------------------------------------------------

# The Gray pointers, clear_request, clear_ack and the raw reset of the other
# domain enter a domain only through the first stage of a level
# synchronizer. They are bounded by one core period, so that the bits of a
# pointer arrive within one cycle of each other.
set synchronizer_inputs [get_pins -hierarchical -filter "full_name =~ *_sync/stage1*/D" *]

# Crossing into a level synchronizer
set_max_delay 943 -ignore_clock_latency -to $synchronizer_inputs
# No hold check into a level synchronizer
set_false_path -hold -to $synchronizer_inputs

# The raw reset of the other domain reaches its level synchronizer behind the
# tester's 1250 ps input delay, so it keeps 943 ps on chip as the clear does
set_max_delay 2193 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}] -to $synchronizer_inputs

# The request FIFO entries are read on fabric_clk only after the write
# pointer that covers them has passed its synchronizer.
set fifo_entries [get_cells -hierarchical -filter "full_name =~ *u_req_cdc/entries*" *]

# Request FIFO entries read on fabric_clk
set_max_delay 943 -ignore_clock_latency -from $fifo_entries -to [get_clocks fabric_clk]
# No hold check on the request FIFO entries
set_false_path -hold -from $fifo_entries -to [get_clocks fabric_clk]

# The line error bits of the reorder buffer are read on core_clk only after
# the write pointer that covers them has passed its synchronizer.
set line_errors [get_cells -hierarchical -filter "full_name =~ *u_rob/line_errors*" *]

# Reorder buffer line errors read on core_clk
set_max_delay 943 -ignore_clock_latency -from $line_errors -to [get_clocks core_clk]
# No hold check on the reorder buffer line errors
set_false_path -hold -from $line_errors -to [get_clocks core_clk]
