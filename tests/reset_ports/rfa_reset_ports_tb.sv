// ============================================================================
// rfa_reset_ports_tb.sv : request and row ports at a core reset
// ============================================================================

`timescale 1ns/1ps

module rfa_reset_ports_tb;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real FABRIC_PHASE_NS  = 0.317;
  localparam int  RESET_CYCLES     = 5;
  localparam real START_FALL_NS    = 0.1;
  localparam int  SETTLE_PS        = 20;
  localparam real SETTLE_NS        = SETTLE_PS / 1000.0;
  localparam int  WAIT_LIMIT       = 2000;
  localparam int  QUIET_CYCLES     = 64;
  localparam int  WATCHDOG_CYCLES  = 20000;
  localparam int  REPORTED_ERRORS  = 20;

  // Reference 0 is a 64 x 64 picture at 0x100000 with 8-row tiles, no
  // compression and all four ways.
  localparam logic [63:0] WORD0 = {2'b00, 4'hF, 1'b0, 1'b0, 14'd64, 14'd64, 28'h0000100};
  localparam logic [63:0] WORD1 = 64'h0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns  = 0.943;
  real  reset_length_ns;
  int   core_high_ps;
  int   core_low_ps;
  logic core_clk        = 1'b0;
  logic fabric_clk      = 1'b0;

  // Core clock and minimum reset length
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    reset_length_ns = RESET_CYCLES * ((core_period_ns > FABRIC_PERIOD_NS) ? core_period_ns : FABRIC_PERIOD_NS);
    core_high_ps    = int'(core_period_ns * 500.0);
    core_low_ps     = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0);
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = ~fabric_clk;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;

  logic         pu_req_valid = 1'b0;
  logic         pu_req_ready;
  logic [95:0]  pu_req_data  = '0;
  logic         pu_row_valid;
  logic         pu_row_ready = 1'b0;
  logic [127:0] pu_row_data;
  logic         pu_row_last;
  logic         pu_row_header;
  logic         pu_row_error;

  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata    = '0;
  logic [1:0]   axi_rresp    = 2'b00;
  logic         axi_rlast    = 1'b0;

  logic         cb_out_valid;
  logic [255:0] cb_out_data;
  logic [7:0]   cb_out_side;
  logic [11:0]  scan_out;

  uyuni_rfa dut (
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
    .cb_in_valid   (1'b0),
    .cb_in_data    (256'd0),
    .cb_in_side    (8'd0),
    .cb_out_valid  (cb_out_valid),
    .cb_out_data   (cb_out_data),
    .cb_out_side   (cb_out_side),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Memory slave
  // ==========================================================================

  // Four beats a read, in AR order, with no stall on either channel
  logic [39:0] slave_reads [$];
  int          slave_beat    = 0;
  logic        slave_arready = 1'b0;
  logic        slave_rvalid  = 1'b0;

  assign axi_arready = slave_arready & fabric_rst_n;
  assign axi_rvalid  = slave_rvalid & fabric_rst_n;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      slave_reads.delete();
      slave_beat     = 0;
      slave_arready <= 1'b0;
      slave_rvalid  <= 1'b0;
    end else begin
      slave_arready <= 1'b1;

      if (axi_arvalid === 1'b1 && axi_arready) begin
        slave_reads.push_back(axi_araddr);
      end

      if (axi_rvalid && axi_rready === 1'b1) begin
        if (slave_beat == 3) begin
          void'(slave_reads.pop_front());
          slave_beat = 0;
        end else begin
          slave_beat++;
        end
      end

      if (axi_rvalid && axi_rready !== 1'b1) begin
        slave_rvalid <= 1'b1;
      end else if (slave_reads.size() > 0) begin
        slave_rvalid <= 1'b1;
        axi_rdata    <= {4{slave_reads[0][31:0] + 32'(16 * slave_beat)}};
        axi_rlast    <= (slave_beat == 3);
      end else begin
        slave_rvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  string case_name      = "reset at power-up";
  int    errors         = 0;
  bit    watching       = 1'b0;
  bit    reported_ready = 1'b0;
  bit    reported_row   = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic void check_low(string moment);
    if (pu_req_ready !== 1'b0) begin
      fail($sformatf("pu_req_ready is %b at %.3f ns, %s (%s)", pu_req_ready, $realtime, moment, case_name));
    end
    if (pu_row_valid !== 1'b0) begin
      fail($sformatf("pu_row_valid is %b at %.3f ns, %s (%s)", pu_row_valid, $realtime, moment, case_name));
    end
  endfunction

  task automatic stop_on_errors();
    if (errors > 0) begin
      $display("BENCH FAIL: %0d failed checks (%s)", errors, case_name);
      $finish;
    end
  endtask

  task automatic give_up(string message);
    $display("BENCH FAIL: %s at %.3f ns (%s)", message, $realtime, case_name);
    $finish;
  endtask

  // Both outputs low while core_rst_n is low
  always @(pu_req_ready or pu_row_valid or core_clk) begin
    if (watching) begin
      if (pu_req_ready !== 1'b0 && !reported_ready) begin
        reported_ready = 1'b1;
        fail($sformatf("pu_req_ready is %b at %.3f ns, while core_rst_n is low (%s)",
                       pu_req_ready, $realtime, case_name));
      end
      if (pu_row_valid !== 1'b0 && !reported_row) begin
        reported_row = 1'b1;
        fail($sformatf("pu_row_valid is %b at %.3f ns, while core_rst_n is low (%s)",
                       pu_row_valid, $realtime, case_name));
      end
    end
  end

  initial begin
    @(posedge core_clk);
    #(WATCHDOG_CYCLES * core_period_ns);
    give_up($sformatf("watchdog, the run did not end within %0d core cycles", WATCHDOG_CYCLES));
  end

  // ==========================================================================
  // Packets
  // ==========================================================================

  function automatic logic [95:0] table_write(logic [5:0] word, logic [63:0] data);
    return {2'd1, word, 24'd0, data};
  endfunction

  // Luma block of 8-bit samples at the top-left corner, no vector
  function automatic logic [95:0] block(logic [3:0] reference, int width, int height);
    return {2'd0, reference, 2'b00, 14'd0, 14'd0, 15'd0, 15'd0, 8'(width - 1), 8'(height - 1), 14'd0};
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================

  // The packet is offered at a falling edge and taken at the rising edge
  // that follows the first falling edge with pu_req_ready high.
  task automatic send(logic [95:0] packet);
    int waited = 0;
    @(negedge core_clk);
    pu_req_valid = 1'b1;
    pu_req_data  = packet;
    while (pu_req_ready !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        give_up($sformatf("packet %h not accepted within %0d cycles", packet, WAIT_LIMIT));
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    pu_req_valid = 1'b0;
  endtask

  // A row that arrives after the reset belongs to a block from before it
  task automatic wait_ready_after_reset();
    int waited = 0;
    while (pu_req_ready !== 1'b1) begin
      if (pu_row_valid !== 1'b0) begin
        give_up("pu_row_valid high after the core reset with no block sent since");
      end
      if (++waited > WAIT_LIMIT) begin
        give_up($sformatf("pu_req_ready not back to 1 within %0d cycles of the core reset", WAIT_LIMIT));
      end
      @(negedge core_clk);
    end
    repeat (QUIET_CYCLES) begin
      if (pu_row_valid !== 1'b0) begin
        give_up("pu_row_valid high after the core reset with no block sent since");
      end
      @(negedge core_clk);
    end
  endtask

  // Loads reference 0 and sends a block whose lines miss, then holds its
  // first row at the row port.
  task automatic fetch_rows();
    int waited = 0;
    pu_row_ready = 1'b0;
    send(table_write(6'd0, WORD0));
    send(table_write(6'd1, WORD1));
    send(block(4'd0, 32, 4));
    while (pu_row_valid !== 1'b1) begin
      if (++waited > WAIT_LIMIT) begin
        give_up($sformatf("no row at the row port within %0d cycles of the block", WAIT_LIMIT));
      end
      @(negedge core_clk);
    end
  endtask

  // Edge n takes the packet with a row held. core_rst_n falls a third of a
  // period later, so edge n + 1 is the first edge in reset.
  task automatic reset_in_flight(logic [95:0] packet);
    int      waited = 0;
    realtime edge_time;
    realtime fall_time;

    // Ready, valid and a held row
    while (!(pu_req_ready === 1'b1 && pu_row_valid === 1'b1)) begin
      if (++waited > WAIT_LIMIT) begin
        give_up($sformatf("pu_req_ready and pu_row_valid not both high within %0d cycles", WAIT_LIMIT));
      end
      @(negedge core_clk);
    end
    pu_req_valid = 1'b1;
    pu_req_data  = packet;

    // Reset a third of a period after edge n
    @(posedge core_clk);
    edge_time = $realtime;
    #(core_period_ns / 3.0);
    core_rst_n   = 1'b0;
    pu_row_ready = 1'b1;
    fall_time    = $realtime;

    #(SETTLE_NS);
    check_low($sformatf("%0d ps after core_rst_n fell", SETTLE_PS));
    reported_ready = 1'b0;
    reported_row   = 1'b0;
    watching       = 1'b1;

    // Around edge n + 1
    #(edge_time + core_period_ns - SETTLE_NS - $realtime);
    check_low($sformatf("%0d ps before the first rising edge in reset", SETTLE_PS));
    @(posedge core_clk);
    #(SETTLE_NS);
    check_low($sformatf("%0d ps after the first rising edge in reset", SETTLE_PS));

    // Release
    // pu_req_valid is dropped only here, so that a ready in reset would have
    // made a real transfer.
    #(fall_time + reset_length_ns - $realtime);
    watching     = 1'b0;
    core_rst_n   = 1'b1;
    pu_req_valid = 1'b0;
    stop_on_errors();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // Reset before the first clock edge
    #(START_FALL_NS);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(SETTLE_NS);
    check_low($sformatf("%0d ps after core_rst_n fell, before the first clock edge", SETTLE_PS));
    watching = 1'b1;
    #(reset_length_ns);
    watching     = 1'b0;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    stop_on_errors();
    wait_ready_after_reset();

    // Table write in flight
    case_name = "reset with a table write taken at edge n";
    fetch_rows();
    reset_in_flight(table_write(6'd2, 64'h0123_4567_89AB_CDEF));
    wait_ready_after_reset();

    // Block in flight
    case_name = "reset with a block taken at edge n";
    fetch_rows();
    reset_in_flight(block(4'd0, 16, 2));
    wait_ready_after_reset();

    $display("BENCH PASS");
    $finish;
  end

endmodule
