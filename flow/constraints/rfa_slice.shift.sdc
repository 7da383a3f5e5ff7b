# ============================================================================
# rfa_slice.shift.sdc : cache slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every port is held to the library's 320 ps, so that repair buffers the
# long port wires and the sign-off counts the ports with the cell pins
set_max_transition 320 [get_ports *]

# ----------------------------------------------------------------------------
# Request, row, miss and fill buses
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The bus budgets are those of functional mode
set request_inputs [get_ports -filter "direction == input" {core_rst_n req_* row_*}]
set miss_inputs    [get_ports -filter "direction == input" {miss_*}]
set fill_inputs    [get_ports -filter "direction == input" {fill_*}]
set bus_outputs    [get_ports -filter "direction == output" {req_* row_* miss_*}]

set_input_delay  {*}$outside -max 450 $request_inputs
set_input_delay  {*}$outside -max 560 $miss_inputs
set_input_delay  {*}$outside -max 520 $fill_inputs
set_input_delay  {*}$outside -min 0   [concat $request_inputs $miss_inputs $fill_inputs]
set_output_delay {*}$outside -max 600 $bus_outputs
set_output_delay {*}$outside -min 0   $bus_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The top gives its scan ports 1250 ps of the shift period. The slice allows
# 250 ps more for the route across the top between those ports and its own.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$outside -max 1500 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 1500 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs
