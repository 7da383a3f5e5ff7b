// ============================================================================
// fourstate_reset.sv : outputs and memory clocks known after reset
// ============================================================================

module fourstate_reset;

  timeunit 1ps;
  timeprecision 100fs;

  import rfa_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam real CORE_HALF      = 471.5;
  localparam real FABRIC_HALF    = 625.0;
  localparam real RESET_START    = 1000.0;
  localparam real RESET_LENGTH   = 6250.0;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  ACCEPT_TIMEOUT = 200;
  localparam int  ROW_CYCLES     = 100;
  localparam int  ROW_TIMEOUT    = 300;
  localparam int  SETTLE_CYCLES  = 20;
  localparam int  ROW_LOG        = 64;

  // Block of 16 x 16 luma samples on reference 0, whose table words were
  // never written
  localparam logic [95:0] BLOCK_REQUEST = {
    2'd0,        // kind
    4'd0,        // ref
    1'b0,        // plane
    1'b0,        // wide
    14'd0,       // pos_x
    14'd0,       // pos_y
    15'd0,       // mv_x
    15'd0,       // mv_y
    8'd15,       // width
    8'd15,       // height
    14'd0
  };

  // Reference 0: base 0x1000, 64 x 64 luma, short plain tiles, all ways
  localparam logic [63:0] GEOMETRY_WORD = {
    2'd0,        // reserved
    4'hf,        // way_mask
    1'b0,        // compressed
    1'b0,        // tall
    14'd64,      // padded_height
    14'd64,      // padded_width
    28'd1        // base
  };
  localparam logic [63:0] HEADER_WORD = 64'd0;

  localparam logic [95:0] GEOMETRY_WRITE = {2'd1, 6'd0, 24'd0, GEOMETRY_WORD};
  localparam logic [95:0] HEADER_WRITE   = {2'd1, 6'd1, 24'd0, HEADER_WORD};

  // Blocks of 16 x 4 samples at rows 0 and 8 of the loaded reference. Each
  // row is the first chunk of one line of tile 0 or tile 1, and the four
  // lines of a block fall into the four slices.
  localparam logic [95:0] NEAR_BLOCK = {2'd0, 4'd0, 1'b0, 1'b0, 14'd0, 14'd0, 15'd0, 15'd0, 8'd15, 8'd3, 14'd0};
  localparam logic [95:0] FAR_BLOCK  = {2'd0, 4'd0, 1'b0, 1'b0, 14'd0, 14'd8, 15'd0, 15'd0, 8'd15, 8'd3, 14'd0};
  localparam logic [ADDR_WIDTH-1:0] NEAR_LINE = 40'h1000;
  localparam logic [ADDR_WIDTH-1:0] FAR_LINE  = 40'h1300;
  localparam int                    BLOCK_ROWS = 4;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic                  core_clk = 1'b0;
  logic                  core_rst_n = 1'b1;
  logic                  pu_req_valid = 1'b0;
  logic                  pu_req_ready;
  logic [95:0]           pu_req_data = '0;
  logic                  pu_row_valid;
  logic                  pu_row_ready = 1'b1;
  logic [127:0]          pu_row_data;
  logic                  pu_row_last;
  logic                  pu_row_header;
  logic                  pu_row_error;
  logic                  fabric_clk = 1'b0;
  logic                  fabric_rst_n = 1'b1;
  logic                  axi_arvalid;
  logic                  axi_arready = 1'b1;
  logic [ADDR_WIDTH-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic [3:0]            axi_arid;
  logic                  axi_rvalid = 1'b0;
  logic                  axi_rready;
  logic [127:0]          axi_rdata = '0;
  logic [1:0]            axi_rresp = '0;
  logic                  axi_rlast = 1'b0;
  logic                  cb_in_valid = 1'b0;
  logic [255:0]          cb_in_data = '0;
  logic [7:0]            cb_in_side = '0;
  logic                  cb_out_valid;
  logic [255:0]          cb_out_data;
  logic [7:0]            cb_out_side;
  logic [11:0]           scan_out;

  uyuni_rfa u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pu_req_valid  (pu_req_valid),
    .pu_req_ready  (pu_req_ready),
    .pu_req_data   (pu_req_data),
    .pu_row_valid  (pu_row_valid),
    .pu_row_ready  (pu_row_ready),
    .pu_row_data   (pu_row_data),
    .pu_row_last   (pu_row_last),
    .pu_row_header (pu_row_header),
    .pu_row_error  (pu_row_error),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arid      (axi_arid),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .cb_in_valid   (cb_in_valid),
    .cb_in_data    (cb_in_data),
    .cb_in_side    (cb_in_side),
    .cb_out_valid  (cb_out_valid),
    .cb_out_data   (cb_out_data),
    .cb_out_side   (cb_out_side),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // --------------------------------------------------------------------------
  // Memory clock gates
  // --------------------------------------------------------------------------

  // Eight gates a slice in the order data ways 0 to 3, tag reads, tag
  // writes, then the six of the top. Only the reorder buffer write gates
  // run on fabric_clk.
  localparam int                GATES        = 38;
  localparam logic [GATES-1:0]  FABRIC_GATES = (38'd1 << 34) | (38'd1 << 36);

  wire  [GATES-1:0] gate_enable;
  wire  [GATES-1:0] macro_clock;
  string            gate_names [GATES];
  string            clock_names [GATES];

  // The netlist keeps the slices and flattens everything below them, so the
  // RTL instance path becomes one escaped name
`ifdef NETLIST
  `define SLICE_PROBES(slice, first) \
    assign gate_enable[first + 0] = u_dut.slice.\u_data/g_way[0].u_sram/u_clock_gate/u_icg .ENA; \
    assign gate_enable[first + 1] = u_dut.slice.\u_data/g_way[1].u_sram/u_clock_gate/u_icg .ENA; \
    assign gate_enable[first + 2] = u_dut.slice.\u_data/g_way[2].u_sram/u_clock_gate/u_icg .ENA; \
    assign gate_enable[first + 3] = u_dut.slice.\u_data/g_way[3].u_sram/u_clock_gate/u_icg .ENA; \
    assign gate_enable[first + 4] = u_dut.slice.\u_tag/g_bank[0].u_tags/u_read_gate/u_icg .ENA; \
    assign gate_enable[first + 5] = u_dut.slice.\u_tag/g_bank[1].u_tags/u_read_gate/u_icg .ENA; \
    assign gate_enable[first + 6] = u_dut.slice.\u_tag/g_bank[0].u_tags/u_write_gate/u_icg .ENA; \
    assign gate_enable[first + 7] = u_dut.slice.\u_tag/g_bank[1].u_tags/u_write_gate/u_icg .ENA; \
    assign macro_clock[first + 0] = u_dut.slice.\u_data/g_way[0].u_sram/u_macro .clk; \
    assign macro_clock[first + 1] = u_dut.slice.\u_data/g_way[1].u_sram/u_macro .clk; \
    assign macro_clock[first + 2] = u_dut.slice.\u_data/g_way[2].u_sram/u_macro .clk; \
    assign macro_clock[first + 3] = u_dut.slice.\u_data/g_way[3].u_sram/u_macro .clk; \
    assign macro_clock[first + 4] = u_dut.slice.\u_tag/g_bank[0].u_tags/u_macro .rclk; \
    assign macro_clock[first + 5] = u_dut.slice.\u_tag/g_bank[1].u_tags/u_macro .rclk; \
    assign macro_clock[first + 6] = u_dut.slice.\u_tag/g_bank[0].u_tags/u_macro .wclk; \
    assign macro_clock[first + 7] = u_dut.slice.\u_tag/g_bank[1].u_tags/u_macro .wclk;

  assign gate_enable[32] = u_dut.\u_ref_table/u_table/u_read_gate/u_icg .ENA;
  assign gate_enable[33] = u_dut.\u_ref_table/u_table/u_write_gate/u_icg .ENA;
  assign gate_enable[34] = u_dut.\u_rob/u_buffer_low/u_write_gate/u_icg .ENA;
  assign gate_enable[35] = u_dut.\u_rob/u_buffer_low/u_read_gate/u_icg .ENA;
  assign gate_enable[36] = u_dut.\u_rob/u_buffer_high/u_write_gate/u_icg .ENA;
  assign gate_enable[37] = u_dut.\u_rob/u_buffer_high/u_read_gate/u_icg .ENA;
  assign macro_clock[32] = u_dut.\u_ref_table/u_table/u_macro .rclk;
  assign macro_clock[33] = u_dut.\u_ref_table/u_table/u_macro .wclk;
  assign macro_clock[34] = u_dut.\u_rob/u_buffer_low/u_macro .wclk;
  assign macro_clock[35] = u_dut.\u_rob/u_buffer_low/u_macro .rclk;
  assign macro_clock[36] = u_dut.\u_rob/u_buffer_high/u_macro .wclk;
  assign macro_clock[37] = u_dut.\u_rob/u_buffer_high/u_macro .rclk;
`else
  `define SLICE_PROBES(slice, first) \
    assign gate_enable[first + 0] = u_dut.slice.u_data.g_way[0].u_sram.u_clock_gate.u_icg.ENA; \
    assign gate_enable[first + 1] = u_dut.slice.u_data.g_way[1].u_sram.u_clock_gate.u_icg.ENA; \
    assign gate_enable[first + 2] = u_dut.slice.u_data.g_way[2].u_sram.u_clock_gate.u_icg.ENA; \
    assign gate_enable[first + 3] = u_dut.slice.u_data.g_way[3].u_sram.u_clock_gate.u_icg.ENA; \
    assign gate_enable[first + 4] = u_dut.slice.u_tag.g_bank[0].u_tags.u_read_gate.u_icg.ENA; \
    assign gate_enable[first + 5] = u_dut.slice.u_tag.g_bank[1].u_tags.u_read_gate.u_icg.ENA; \
    assign gate_enable[first + 6] = u_dut.slice.u_tag.g_bank[0].u_tags.u_write_gate.u_icg.ENA; \
    assign gate_enable[first + 7] = u_dut.slice.u_tag.g_bank[1].u_tags.u_write_gate.u_icg.ENA; \
    assign macro_clock[first + 0] = u_dut.slice.u_data.g_way[0].u_sram.u_macro.clk; \
    assign macro_clock[first + 1] = u_dut.slice.u_data.g_way[1].u_sram.u_macro.clk; \
    assign macro_clock[first + 2] = u_dut.slice.u_data.g_way[2].u_sram.u_macro.clk; \
    assign macro_clock[first + 3] = u_dut.slice.u_data.g_way[3].u_sram.u_macro.clk; \
    assign macro_clock[first + 4] = u_dut.slice.u_tag.g_bank[0].u_tags.u_macro.rclk; \
    assign macro_clock[first + 5] = u_dut.slice.u_tag.g_bank[1].u_tags.u_macro.rclk; \
    assign macro_clock[first + 6] = u_dut.slice.u_tag.g_bank[0].u_tags.u_macro.wclk; \
    assign macro_clock[first + 7] = u_dut.slice.u_tag.g_bank[1].u_tags.u_macro.wclk;

  assign gate_enable[32] = u_dut.u_ref_table.u_table.u_read_gate.u_icg.ENA;
  assign gate_enable[33] = u_dut.u_ref_table.u_table.u_write_gate.u_icg.ENA;
  assign gate_enable[34] = u_dut.u_rob.u_buffer_low.u_write_gate.u_icg.ENA;
  assign gate_enable[35] = u_dut.u_rob.u_buffer_low.u_read_gate.u_icg.ENA;
  assign gate_enable[36] = u_dut.u_rob.u_buffer_high.u_write_gate.u_icg.ENA;
  assign gate_enable[37] = u_dut.u_rob.u_buffer_high.u_read_gate.u_icg.ENA;
  assign macro_clock[32] = u_dut.u_ref_table.u_table.u_macro.rclk;
  assign macro_clock[33] = u_dut.u_ref_table.u_table.u_macro.wclk;
  assign macro_clock[34] = u_dut.u_rob.u_buffer_low.u_macro.wclk;
  assign macro_clock[35] = u_dut.u_rob.u_buffer_low.u_macro.rclk;
  assign macro_clock[36] = u_dut.u_rob.u_buffer_high.u_macro.wclk;
  assign macro_clock[37] = u_dut.u_rob.u_buffer_high.u_macro.rclk;
`endif

  `SLICE_PROBES(u_slice_nw, 0)
  `SLICE_PROBES(u_slice_ne, 8)
  `SLICE_PROBES(u_slice_sw, 16)
  `SLICE_PROBES(u_slice_se, 24)
  `undef SLICE_PROBES

  // Names in RTL terms for both runs
  initial begin
    string slice;
    string wrapper;
    for (int index = 0; index < 4; index++) begin
      slice = index == 0 ? "u_slice_nw" : index == 1 ? "u_slice_ne" : index == 2 ? "u_slice_sw" : "u_slice_se";
      for (int way = 0; way < 4; way++) begin
        wrapper = $sformatf("%s.u_data.g_way[%0d].u_sram", slice, way);
        gate_names[8 * index + way]  = {wrapper, ".u_clock_gate.u_icg.ENA"};
        clock_names[8 * index + way] = {wrapper, ".u_macro.clk"};
      end
      for (int bank = 0; bank < 2; bank++) begin
        wrapper = $sformatf("%s.u_tag.g_bank[%0d].u_tags", slice, bank);
        gate_names[8 * index + 4 + bank]  = {wrapper, ".u_read_gate.u_icg.ENA"};
        clock_names[8 * index + 4 + bank] = {wrapper, ".u_macro.rclk"};
        gate_names[8 * index + 6 + bank]  = {wrapper, ".u_write_gate.u_icg.ENA"};
        clock_names[8 * index + 6 + bank] = {wrapper, ".u_macro.wclk"};
      end
    end
    gate_names[32]  = "u_ref_table.u_table.u_read_gate.u_icg.ENA";
    clock_names[32] = "u_ref_table.u_table.u_macro.rclk";
    gate_names[33]  = "u_ref_table.u_table.u_write_gate.u_icg.ENA";
    clock_names[33] = "u_ref_table.u_table.u_macro.wclk";
    gate_names[34]  = "u_rob.u_buffer_low.u_write_gate.u_icg.ENA";
    clock_names[34] = "u_rob.u_buffer_low.u_macro.wclk";
    gate_names[35]  = "u_rob.u_buffer_low.u_read_gate.u_icg.ENA";
    clock_names[35] = "u_rob.u_buffer_low.u_macro.rclk";
    gate_names[36]  = "u_rob.u_buffer_high.u_write_gate.u_icg.ENA";
    clock_names[36] = "u_rob.u_buffer_high.u_macro.wclk";
    gate_names[37]  = "u_rob.u_buffer_high.u_read_gate.u_icg.ENA";
    clock_names[37] = "u_rob.u_buffer_high.u_macro.rclk";
  end

  // --------------------------------------------------------------------------
  // Unknown values
  // --------------------------------------------------------------------------

  logic  checking = 1'b0;
  int    unknown_count = 0;
  int    core_cycles = 0;
  int    fabric_cycles = 0;
  string reported [$];

  // Each name is reported at its first unknown value only, so that a gate
  // that stays unknown does not hide the other names
  function automatic bit was_reported(input string name);
    foreach (reported[index]) begin
      if (reported[index] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic expect_known(input string name, input logic [11:0] value, input int width = 12);
    string bits;
    if ((^value) === 1'bx) begin
      if (!was_reported(name)) begin
        bits = $sformatf("%b", value);
        $display("unknown %s = %s at %.3f ns", name, bits.substr(12 - width, 11), $realtime / 1000.0);
        reported.push_back(name);
      end
      unknown_count++;
    end
  endtask

  // Outputs and core gate enables sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      expect_known("pu_req_ready", pu_req_ready);
      expect_known("pu_row_valid", pu_row_valid);
      expect_known("pu_row_last", pu_row_last);
      expect_known("pu_row_header", pu_row_header);
      expect_known("pu_row_error", pu_row_error);
      expect_known("cb_out_valid", cb_out_valid);
`ifndef NETLIST
      // A netlist drives scan_out from the last flop of each chain, which
      // may be one without reset, and the scan shift check covers it there
      expect_known("scan_out", scan_out);
`endif
      for (int gate = 0; gate < GATES; gate++) begin
        if (!FABRIC_GATES[gate]) begin
          expect_known(gate_names[gate], gate_enable[gate], 1);
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_cycles++;
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_rready", axi_rready);
      expect_known("axi_arlen", axi_arlen);
      expect_known("axi_arsize", axi_arsize);
      expect_known("axi_arburst", axi_arburst);
      expect_known("axi_arid", axi_arid);
      for (int gate = 0; gate < GATES; gate++) begin
        if (FABRIC_GATES[gate]) begin
          expect_known(gate_names[gate], gate_enable[gate], 1);
        end
      end
    end
  end

  // Macro clock pins a quarter period after each edge of their source
  // clock, in the high and the low phase
  always @(core_clk) begin
    #(CORE_HALF / 2.0);
    if (checking) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (!FABRIC_GATES[gate]) begin
          expect_known(clock_names[gate], macro_clock[gate], 1);
        end
      end
    end
  end

  always @(fabric_clk) begin
    #(FABRIC_HALF / 2.0);
    if (checking) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (FABRIC_GATES[gate]) begin
          expect_known(clock_names[gate], macro_clock[gate], 1);
        end
      end
    end
  end

  // Macro clock edges while checking
  int clock_edges = 0;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_edges
    always @(posedge macro_clock[gate]) begin
      if (checking) begin
        clock_edges++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bus stimulus
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    cb_in_valid <= ~cb_in_valid;
    cb_in_side  <= cb_in_side + 8'd1;
  end

  // --------------------------------------------------------------------------
  // AXI read slave
  // --------------------------------------------------------------------------

  // Four beats a read, in order, with each 32-bit word of beat n holding
  // the address of its 16 bytes. The slave shares fabric_rst_n, and a
  // fabric reset drops every read in flight.
  logic [ADDR_WIDTH-1:0] read_lines [$];
  logic [ADDR_WIDTH-1:0] read_line;
  int                    read_beat = 0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      read_lines.delete();
      read_beat = 0;
    end else begin
      if (axi_rvalid && axi_rready === 1'b1) begin
        if (axi_rlast) begin
          void'(read_lines.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        read_lines.push_back(axi_araddr);
      end
    end
    if (read_lines.size() > 0) begin
      read_line = read_lines[0];
      axi_rvalid <= 1'b1;
      axi_rdata  <= {4{read_line[31:0] + 32'(16 * read_beat)}};
      axi_rlast  <= read_beat == 3;
    end else begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rlast  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  int           accepted = 0;
  int           rows = 0;
  int           reads = 0;
  logic         row_last [ROW_LOG];
  logic         row_header [ROW_LOG];
  logic         row_error [ROW_LOG];
  logic [127:0] row_data [ROW_LOG];

  always @(posedge core_clk) begin
    if (pu_req_valid === 1'b1 && pu_req_ready === 1'b1) begin
      accepted <= accepted + 1;
    end
    if (pu_row_valid === 1'b1 && pu_row_ready === 1'b1) begin
      rows <= rows + 1;
      if (rows < ROW_LOG) begin
        row_last[rows]   <= pu_row_last;
        row_header[rows] <= pu_row_header;
        row_error[rows]  <= pu_row_error;
        row_data[rows]   <= pu_row_data;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      reads <= reads + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic fail(input string message);
    $display("error: %s", message);
    failures++;
  endtask

  int phase_rows;
  int phase_reads;
  int phase_edges;
  int phase_unknowns;

  // Checks pause for the reset and resume at its release
  task automatic reset_domains(input bit core, input bit fabric);
    checking = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n     = 1'b1;
    fabric_rst_n   = 1'b1;
    checking       = 1'b1;
    phase_rows     = rows;
    phase_reads    = reads;
    phase_edges    = clock_edges;
    phase_unknowns = unknown_count;
  endtask

  task automatic summarize(input string phase);
    $display("%-13s %2d rows, %2d AXI reads, %4d macro clock edges, %0d unknown values", {phase, ":"},
             rows - phase_rows, reads - phase_reads, clock_edges - phase_edges, unknown_count - phase_unknowns);
  endtask

  task automatic send(input string phase, input logic [95:0] packet);
    int accepted_before;
    accepted_before = accepted;
    @(negedge core_clk);
    pu_req_valid = 1'b1;
    pu_req_data  = packet;
    for (int cycle = 0; cycle < ACCEPT_TIMEOUT && accepted == accepted_before; cycle++) begin
      @(negedge core_clk);
    end
    pu_req_valid = 1'b0;
    pu_req_data  = '0;
    if (accepted == accepted_before) begin
      fail($sformatf("%s: packet of kind %0d not accepted within %0d cycles", phase, packet[95:94], ACCEPT_TIMEOUT));
    end
  endtask

  // A block on the loaded reference misses in every slice, so each of its
  // rows carries beat 0 of its own line
  task automatic fetch(input string phase, input logic [95:0] block, input logic [ADDR_WIDTH-1:0] first_line);
    int                    first_row;
    int                    first_read;
    logic [ADDR_WIDTH-1:0] line;

    first_row  = rows;
    first_read = reads;
    send(phase, block);
    for (int cycle = 0; cycle < ROW_TIMEOUT && rows < first_row + BLOCK_ROWS; cycle++) begin
      @(negedge core_clk);
    end
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    if (rows != first_row + BLOCK_ROWS) begin
      fail($sformatf("%s: %0d rows returned for the block, expected %0d", phase, rows - first_row, BLOCK_ROWS));
    end else begin
      for (int row = 0; row < BLOCK_ROWS; row++) begin
        line = first_line + ADDR_WIDTH'(64 * row);
        if (row_error[first_row + row] !== 1'b0 || row_header[first_row + row] !== 1'b0
            || row_last[first_row + row] !== (row == BLOCK_ROWS - 1) || row_data[first_row + row] !== {4{line[31:0]}}) begin
          fail($sformatf("%s: row %0d error %b header %b last %b data %h, expected the line at %h",
                         phase, row, row_error[first_row + row], row_header[first_row + row],
                         row_last[first_row + row], row_data[first_row + row], line));
        end
      end
    end
    if (reads - first_read != BLOCK_ROWS) begin
      fail($sformatf("%s: %0d AXI reads for the block, expected %0d", phase, reads - first_read, BLOCK_ROWS));
    end
  endtask

  initial begin
    #(RESET_START);
    reset_domains(1'b1, 1'b1);

    // Synchronizers, tag walk and clear handshake
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Block on an unloaded reference
    send("both resets", BLOCK_REQUEST);
    repeat (ROW_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    if (rows != 1) begin
      fail($sformatf("%0d rows returned for the block, expected 1", rows));
    end else if (row_error[0] !== 1'b1 || row_last[0] !== 1'b1 || row_header[0] !== 1'b0
                 || row_data[0] !== {16{8'h80}}) begin
      fail($sformatf("row error %b last %b header %b data %h, expected an 8-bit grey error row",
                     row_error[0], row_last[0], row_header[0], row_data[0]));
    end
    if (reads != 0) begin
      fail($sformatf("%0d AXI reads issued for a block on an unloaded reference", reads));
    end

    // Reference loaded, then a block of misses
    send("both resets", GEOMETRY_WRITE);
    send("both resets", HEADER_WRITE);
    fetch("both resets", NEAR_BLOCK, NEAR_LINE);
    summarize("both resets");

    // Core reset alone clears the loaded flags and the tags
    reset_domains(1'b1, 1'b0);
    send("core reset", GEOMETRY_WRITE);
    send("core reset", HEADER_WRITE);
    fetch("core reset", NEAR_BLOCK, NEAR_LINE);
    summarize("core reset");

    // Fabric reset alone, then lines not yet cached
    reset_domains(1'b0, 1'b1);
    fetch("fabric reset", FAR_BLOCK, FAR_LINE);
    summarize("fabric reset");

    // Verdict
    if (unknown_count != 0) begin
      fail($sformatf("%0d unknown control output, gate enable or macro clock values", unknown_count));
    end
    $display("checked %0d core and %0d fabric cycles, %0d memory gates, %0d rows, %0d unknown values",
             core_cycles, fabric_cycles, GATES, rows, unknown_count);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
