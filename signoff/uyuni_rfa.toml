# ============================================================================
# uyuni_rfa.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/uyuni_rfa.limits.toml"
design  = "designs/uyuni_rfa.json"
patience = 4

# Views of the routed slice, unless the early check names others with -D
[vars]
slice_views = "build/rfa_slice/abstract"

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
lef  = "$slice_views/rfa_slice.lef"
gds  = "build/rfa_slice/6_final.gds"
lib  = { slow = "$slice_views/rfa_slice_slow.lib", typical = "$slice_views/rfa_slice_typical.lib", fast = "$slice_views/rfa_slice_fast.lib" }

# Request and row ports in a core reset, beside the bench of the design
[[extra_bench]]
top      = "rfa_reset_ports_tb"
files    = ["tests/reset_ports/rfa_reset_ports_tb.sv"]
plusargs = ["+seed=1"]

# Victim choice of the slices, one access at a time, read at the AXI port
[[extra_bench]]
top      = "rfa_victim_tb"
files    = ["model/rfa_model.sv", "tb/rfa_axi_slave.sv", "tests/victim/rfa_victim_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Structure
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_arlen", "axi_arsize", "axi_arburst", "axi_arid"]
reason = "every read is one 64-byte line of four 16-byte INCR beats with ID 0, so the line offset and the burst fields are fixed"

# Crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_req_cdc.write_gray", "u_req_cdc.read_gray", "u_rob.write_gray", "u_rob.read_gray",
          "u_req_cdc.write_binary[3]", "u_req_cdc.read_binary[3]", "u_rob.write_binary[5]", "u_rob.read_binary[5]",
          "u_clear_core.clear_request", "u_clear_fabric.clear_ack"]
reason = "Gray pointers of the request FIFO and the reorder buffer, whose top bits synthesis shares with the binary count, and the levels of the clear handshake, each through a two-stage rfa_sync"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stages", "u_clear_fabric.u_core_reset_sync.stage1"]
reason = "core_rst_n is asserted asynchronously into the three-stage core reset synchronizer and seen by the fabric clear half through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n"]
to     = ["u_fabric_reset_sync.stages", "u_clear_core.u_fabric_reset_sync.stage1"]
reason = "fabric_rst_n is asserted asynchronously into the three-stage fabric reset synchronizer and seen by the core clear half through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_req_cdc.entries"]
to     = ["u_axi_rd.address_line"]
reason = "request FIFO words are read on fabric_clk only after the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_rob.line_errors"]
to     = ["u_fill.failed"]
reason = "reorder buffer line errors are read on core_clk only after the write pointer that covers them has passed its synchronizer"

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
max    = 150
