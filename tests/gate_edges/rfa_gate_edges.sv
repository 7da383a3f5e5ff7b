// ============================================================================
// rfa_gate_edges.sv : edge count at every gated macro clock pin
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// One gate
// ============================================================================

module rfa_gate_edge_probe #(
  parameter string KIND = "",
  parameter string GATE = ""
) (
  input  logic source_clock,
  input  logic pin,
  input  logic enable,
  input  logic idle_edge_allowed,
  output int   edges,
  output int   accessing_cycles,
  output int   idle_cycles,
  output int   allowed_idle_edges,
  output int   errors
);

  localparam int REPORTED_ERRORS = 5;

  int   cycle          = 0;
  int   window_edges   = 0;
  bit   judged         = 1'b0;
  logic clock_enable   = 1'b0;
  logic clock_allowed  = 1'b0;
  logic pin_enable     = 1'b0;

  initial begin
    edges              = 0;
    accessing_cycles   = 0;
    idle_cycles        = 0;
    allowed_idle_edges = 0;
    errors             = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("FAIL: %s %s: %s in cycle %0d (%.3f ns)", KIND, GATE, message, cycle, $realtime);
    end
  endfunction

  // Sampling
  // The macro samples its port enable on the pin edge, before the clock
  // edge updates any flop. Both samples below are taken at that point.
  always @(posedge source_clock) begin
    clock_enable  <= enable;
    clock_allowed <= idle_edge_allowed;
  end

  always @(posedge pin) begin
    edges++;
    window_edges++;
    pin_enable <= enable;
  end

  // Judgement
  // A cycle runs from one falling edge of the source clock to the next, so
  // it holds exactly one rising edge. The first cycle is not judged because
  // the gate latch and the enable flops hold no defined value before the
  // first clock edge.
  always @(negedge source_clock) begin
    if (judged) begin
      cycle++;
      if (clock_enable) begin
        accessing_cycles++;
        if (window_edges != 1) begin
          fail($sformatf("edge count %0d in an accessing cycle", window_edges));
        end else if (pin_enable !== clock_enable) begin
          fail("port enable changed between the clock edge and the pin edge");
        end
      end else begin
        idle_cycles++;
        if (window_edges == 1 && clock_allowed) begin
          allowed_idle_edges++;
          if (pin_enable !== clock_enable) begin
            fail("port enable changed between the clock edge and the pin edge");
          end
        end else if (window_edges != 0) begin
          fail($sformatf("edge count %0d in an idle cycle", window_edges));
        end
      end
    end
    judged       = 1'b1;
    window_edges = 0;
  end

endmodule

// ============================================================================
// Every gate of the bench's DUT
// ============================================================================

module rfa_gate_edges;

  localparam int GATES = 38;
  localparam int KINDS = 7;

  localparam string KIND_NAMES [KINDS] = '{
    "slice data", "slice tag read", "slice tag write", "table read",
    "table write", "reorder buffer write", "reorder buffer read"
  };

  // Kind of each gate, in probe order
  localparam int GATE_KINDS [GATES] = '{
    0, 0, 0, 0, 1, 1, 2, 2,
    0, 0, 0, 0, 1, 1, 2, 2,
    0, 0, 0, 0, 1, 1, 2, 2,
    0, 0, 0, 0, 1, 1, 2, 2,
    3, 4, 5, 5, 6, 6
  };

  int edges              [GATES];
  int accessing_cycles   [GATES];
  int idle_cycles        [GATES];
  int allowed_idle_edges [GATES];
  int errors             [GATES];

  // --------------------------------------------------------------------------
  // Probes
  // --------------------------------------------------------------------------

`define RFA_GATE_OUTPUTS(index) \
    .edges              (edges[index]), \
    .accessing_cycles   (accessing_cycles[index]), \
    .idle_cycles        (idle_cycles[index]), \
    .allowed_idle_edges (allowed_idle_edges[index]), \
    .errors             (errors[index])

  // The data gate opens on a ready head of its way even when the read cannot
  // fire. Its macro then sees an edge with ce_in low. A fill write to the
  // head's way is no such case, because the write raises ce_in itself. The
  // one idle edge allowed is therefore a ready head of the way while the
  // row-out buffer has no space, taken from the data stage's own inputs.
`define RFA_DATA_PROBE(index, slice, number) \
  rfa_gate_edge_probe #( \
    .KIND ("slice data"), \
    .GATE (`"slice way number`") \
  ) u_data_``slice``_``number ( \
    .source_clock      (uyuni_rfa_tb.dut.core_clk), \
    .pin               (uyuni_rfa_tb.dut.slice.u_data.g_way[number].u_sram.u_macro.clk), \
    .enable            (uyuni_rfa_tb.dut.slice.u_data.g_way[number].u_sram.u_macro.ce_in), \
    .idle_edge_allowed (uyuni_rfa_tb.dut.slice.u_data.head_valid \
                        & uyuni_rfa_tb.dut.slice.u_data.head_ready \
                        & (uyuni_rfa_tb.dut.slice.u_data.head_way == 2'(number)) \
                        & !uyuni_rfa_tb.dut.slice.u_data.space_available), \
    `RFA_GATE_OUTPUTS(index) \
  );

`define RFA_TAG_PROBE(index, slice, number, port, kind) \
  rfa_gate_edge_probe #( \
    .KIND (kind), \
    .GATE (`"slice bank number`") \
  ) u_tag_``port``_``slice``_``number ( \
    .source_clock      (uyuni_rfa_tb.dut.core_clk), \
    .pin               (uyuni_rfa_tb.dut.slice.u_tag.g_bank[number].u_tags.u_macro.port``clk), \
    .enable            (uyuni_rfa_tb.dut.slice.u_tag.g_bank[number].u_tags.u_macro.port``en_in), \
    .idle_edge_allowed (1'b0), \
    `RFA_GATE_OUTPUTS(index) \
  );

`define RFA_SLICE_PROBES(first, slice) \
  `RFA_DATA_PROBE(first + 0, slice, 0) \
  `RFA_DATA_PROBE(first + 1, slice, 1) \
  `RFA_DATA_PROBE(first + 2, slice, 2) \
  `RFA_DATA_PROBE(first + 3, slice, 3) \
  `RFA_TAG_PROBE(first + 4, slice, 0, r, "slice tag read") \
  `RFA_TAG_PROBE(first + 5, slice, 1, r, "slice tag read") \
  `RFA_TAG_PROBE(first + 6, slice, 0, w, "slice tag write") \
  `RFA_TAG_PROBE(first + 7, slice, 1, w, "slice tag write")

  `RFA_SLICE_PROBES(0, u_slice_nw)
  `RFA_SLICE_PROBES(8, u_slice_ne)
  `RFA_SLICE_PROBES(16, u_slice_sw)
  `RFA_SLICE_PROBES(24, u_slice_se)

`define RFA_TOP_PROBE(index, kind, gate, name, clock, macro, port) \
  rfa_gate_edge_probe #( \
    .KIND (kind), \
    .GATE (gate) \
  ) u_``name ( \
    .source_clock      (uyuni_rfa_tb.dut.clock), \
    .pin               (uyuni_rfa_tb.dut.macro.u_macro.port``clk), \
    .enable            (uyuni_rfa_tb.dut.macro.u_macro.port``en_in), \
    .idle_edge_allowed (1'b0), \
    `RFA_GATE_OUTPUTS(index) \
  );

  `RFA_TOP_PROBE(32,  "table read",            "u_ref_table",          table_read,         core_clk,    u_ref_table.u_table,  r)
  `RFA_TOP_PROBE(33,  "table write",           "u_ref_table",          table_write,        core_clk,    u_ref_table.u_table,  w)
  `RFA_TOP_PROBE(34,  "reorder buffer write",  "u_rob u_buffer_low",   buffer_low_write,   fabric_clk,  u_rob.u_buffer_low,   w)
  `RFA_TOP_PROBE(35,  "reorder buffer write",  "u_rob u_buffer_high",  buffer_high_write,  fabric_clk,  u_rob.u_buffer_high,  w)
  `RFA_TOP_PROBE(36,  "reorder buffer read",   "u_rob u_buffer_low",   buffer_low_read,    core_clk,    u_rob.u_buffer_low,   r)
  `RFA_TOP_PROBE(37,  "reorder buffer read",   "u_rob u_buffer_high",  buffer_high_read,   core_clk,    u_rob.u_buffer_high,  r)

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  // The bench ends the run with $finish, so the summary is printed here
  final begin
    int  kind_gates     [KINDS];
    int  kind_edges     [KINDS];
    int  kind_accessing [KINDS];
    int  kind_idle      [KINDS];
    int  kind_allowed   [KINDS];
    int  kind_errors    [KINDS];
    int  allowed_total;
    bit  passed;

    for (int kind = 0; kind < KINDS; kind++) begin
      kind_gates[kind]     = 0;
      kind_edges[kind]     = 0;
      kind_accessing[kind] = 0;
      kind_idle[kind]      = 0;
      kind_allowed[kind]   = 0;
      kind_errors[kind]    = 0;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      kind_gates[GATE_KINDS[gate]]++;
      kind_edges[GATE_KINDS[gate]]     += edges[gate];
      kind_accessing[GATE_KINDS[gate]] += accessing_cycles[gate];
      kind_idle[GATE_KINDS[gate]]      += idle_cycles[gate];
      kind_allowed[GATE_KINDS[gate]]   += allowed_idle_edges[gate];
      kind_errors[GATE_KINDS[gate]]    += errors[gate];
    end

    $display("gate edges by kind, cycles summed over the gates of a kind");
    $display("%-22s %5s %10s %10s %10s %13s %7s",
             "kind", "gates", "edges", "accessing", "idle", "allowed idle", "errors");
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%-22s %5d %10d %10d %10d %13d %7d", KIND_NAMES[kind], kind_gates[kind],
               kind_edges[kind], kind_accessing[kind], kind_idle[kind], kind_allowed[kind],
               kind_errors[kind]);
    end

    passed        = 1'b1;
    allowed_total = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      allowed_total += kind_allowed[kind];
      if (kind_errors[kind] != 0) begin
        $display("FAIL: %s: %0d cycles broke the edge rule", KIND_NAMES[kind], kind_errors[kind]);
        passed = 1'b0;
      end
      if (kind_accessing[kind] == 0) begin
        $display("FAIL: %s: no accessing cycle seen", KIND_NAMES[kind]);
        passed = 1'b0;
      end
      if (kind_idle[kind] == 0) begin
        $display("FAIL: %s: no idle cycle seen", KIND_NAMES[kind]);
        passed = 1'b0;
      end
    end
    $display("allowed idle edges (data gate, ready head without row space): %0d", allowed_total);
    if (passed) begin
      $display("GATE EDGES PASS");
    end else begin
      $display("GATE EDGES FAIL");
    end
  end

`undef RFA_GATE_OUTPUTS
`undef RFA_DATA_PROBE
`undef RFA_TAG_PROBE
`undef RFA_SLICE_PROBES
`undef RFA_TOP_PROBE

endmodule
