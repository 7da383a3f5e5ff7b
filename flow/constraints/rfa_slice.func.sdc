# ============================================================================
# rfa_slice.func.sdc : cache slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode is off in functional mode
set_case_analysis 0 [get_ports test_mode]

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

# ----------------------------------------------------------------------------
# Request, row, miss and fill buses
# ----------------------------------------------------------------------------

# One budget serves all four slice positions. The top's port register is up
# to about 300 um from the farthest slice pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set bus_inputs [get_ports -filter "direction == input" {core_rst_n req_* row_* miss_* fill_* scan_in*}]
set bus_outputs [get_ports -filter "direction == output" {req_* row_* miss_* scan_out*}]

set_input_delay  {*}$outside -max 400 $bus_inputs
set_input_delay  {*}$outside -min 0   $bus_inputs
set_output_delay {*}$outside -max 400 $bus_outputs
set_output_delay {*}$outside -min 0   $bus_outputs
