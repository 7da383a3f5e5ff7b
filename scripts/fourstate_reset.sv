// ============================================================================
// fourstate_reset.sv : control outputs known after reset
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
  localparam int  REPORT_LIMIT   = 10;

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
  // Unknown values
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknown_count = 0;
  int   core_cycles = 0;
  int   fabric_cycles = 0;

  task automatic expect_known(input string name, input logic [11:0] value);
    if ((^value) === 1'bx) begin
      if (unknown_count < REPORT_LIMIT) begin
        $display("unknown %s = %b at %.3f ns", name, value, $realtime / 1000.0);
      end
      unknown_count++;
    end
  endtask

  // Sampled mid-cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      expect_known("pu_req_ready", pu_req_ready);
      expect_known("pu_row_valid", pu_row_valid);
      expect_known("pu_row_last", pu_row_last);
      expect_known("pu_row_header", pu_row_header);
      expect_known("pu_row_error", pu_row_error);
      expect_known("cb_out_valid", cb_out_valid);
      expect_known("scan_out", scan_out);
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
  // Port monitors
  // --------------------------------------------------------------------------

  int           accepted = 0;
  int           rows = 0;
  int           reads = 0;
  logic         row_last;
  logic         row_header;
  logic         row_error;
  logic [127:0] row_data;

  always @(posedge core_clk) begin
    if (pu_req_valid === 1'b1 && pu_req_ready === 1'b1) begin
      accepted <= accepted + 1;
    end
    if (pu_row_valid === 1'b1 && pu_row_ready === 1'b1) begin
      rows       <= rows + 1;
      row_last   <= pu_row_last;
      row_header <= pu_row_header;
      row_error  <= pu_row_error;
      row_data   <= pu_row_data;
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

  initial begin
    #(RESET_START);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    checking     = 1'b1;

    // Synchronizers, tag walk and clear handshake
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Block on an unloaded reference
    @(negedge core_clk);
    pu_req_valid = 1'b1;
    pu_req_data  = BLOCK_REQUEST;
    for (int cycle = 0; cycle < ACCEPT_TIMEOUT && accepted == 0; cycle++) begin
      @(negedge core_clk);
    end
    pu_req_valid = 1'b0;
    pu_req_data  = '0;

    repeat (ROW_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    // Verdict
    if (accepted != 1) begin
      fail($sformatf("block request not accepted within %0d cycles", ACCEPT_TIMEOUT));
    end else if (rows != 1) begin
      fail($sformatf("%0d rows returned for the block, expected 1", rows));
    end else if (row_error !== 1'b1 || row_last !== 1'b1 || row_header !== 1'b0 || row_data !== {16{8'h80}}) begin
      fail($sformatf("row error %b last %b header %b data %h, expected an 8-bit grey error row",
                     row_error, row_last, row_header, row_data));
    end
    if (reads != 0) begin
      fail($sformatf("%0d AXI reads issued for a block on an unloaded reference", reads));
    end
    if (unknown_count != 0) begin
      fail($sformatf("%0d unknown control output values", unknown_count));
    end
    $display("checked %0d core and %0d fabric cycles, %0d rows, %0d unknown values",
             core_cycles, fabric_cycles, rows, unknown_count);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
