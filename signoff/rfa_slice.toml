# ============================================================================
# rfa_slice.toml : sign-off configuration of the cache slice
# ============================================================================

include = "signoff/rfa_slice.limits.toml"
design  = "designs/rfa_slice.json"

[files]
synth = "build/rfa_slice/1_synth.v"
odb   = "build/rfa_slice/6_final.odb"
gds   = "build/rfa_slice/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/rfa_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/rfa_slice.shift.sdc"]

# Port budgets set by the top, one set for all four positions
[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["req_*", "row_*", "core_rst_n"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["miss_*"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["fill_*"]
input_ns  = [0.0, 0.520]

# Scan ports: the top's shift budget plus its route to the slice
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 1.500]
output_ns = [0.0, 1.500]

# Memories
[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# The top's reorder buffer, needed only by the testbench around the slice
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

# Structure
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode belongs to the slice's scan interface; the slice takes its reset from a top register and has no test mux that reads it"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"

# Power at the workload, with the memory clocks gated (specification, power
# at the workload)
[[goal]]
figure = "power_mw"
max    = 32

# Victim choice, through the top and read at its AXI port
[[extra_bench]]
top      = "rfa_victim_tb"
files    = ["rtl/top/rfa_axi_rd.sv", "rtl/top/rfa_clamp.sv", "rtl/top/rfa_clear_core.sv",
            "rtl/top/rfa_clear_fabric.sv", "rtl/top/rfa_coef_station.sv", "rtl/top/rfa_fill.sv",
            "rtl/top/rfa_miss_arb.sv", "rtl/top/rfa_order_fifo.sv", "rtl/top/rfa_ref_table.sv",
            "rtl/top/rfa_req_cdc.sv", "rtl/top/rfa_req_in.sv", "rtl/top/rfa_rob.sv",
            "rtl/top/rfa_row_merge.sv", "rtl/top/rfa_split.sv", "rtl/top/rfa_steer.sv",
            "rtl/top/rfa_translate.sv", "rtl/top/uyuni_rfa.sv", "model/rfa_model.sv", "tb/rfa_axi_slave.sv",
            "tests/victim/rfa_victim_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
