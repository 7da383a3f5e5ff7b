# ============================================================================
# uyuni_rfa.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/uyuni_rfa.limits.toml"
design  = "designs/uyuni_rfa.json"
patience = 4

[files]
synth = "build/uyuni_rfa/1_synth.v"
odb   = "build/uyuni_rfa/6_final.odb"
gds   = "build/uyuni_rfa/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/uyuni_rfa.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/uyuni_rfa.shift.sdc"]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift-mode budgets, the same as the functional ones
[[timing.port]]
name      = ["pu_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = ["cb_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["cb_out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.470]

# Scan ports: a quarter of the faster clock's period in func, of the
# shift period in shift; resets pass the test-mode mux in shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.236]
output_ns = [0.0, 0.236]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name      = ["core_rst_n", "fabric_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 1.250]

# Memories and the hardened slice
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "rfa_slice"
lef  = "build/rfa_slice/abstract/rfa_slice.lef"
gds  = "build/rfa_slice/6_final.gds"
lib  = { slow = "build/rfa_slice/abstract/rfa_slice_slow.lib", typical = "build/rfa_slice/abstract/rfa_slice_typical.lib", fast = "build/rfa_slice/abstract/rfa_slice_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after synthesis"
