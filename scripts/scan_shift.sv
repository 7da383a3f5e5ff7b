// ============================================================================
// scan_shift.sv : shift a pattern through every scan chain
// ============================================================================

module scan_shift;

  timeunit 1ps;
  timeprecision 1ps;

  parameter int TOP    = 0;
  parameter int CHAINS = TOP ? 12 : 2;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  localparam int HALF_PERIOD = 2500;
  localparam int PATTERN     = 256;
  localparam int MAX_CYCLES  = 8192;
  localparam int SEED        = 7;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Both clocks shift in phase, because no chain crosses between them
  logic              clock   = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    uyuni_rfa dut (
      .core_clk     (clock),
      .fabric_clk   (clock),
      .core_rst_n   (1'b1),
      .fabric_rst_n (1'b1),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
    );
  end else begin : g_slice
    rfa_slice dut (
      .core_clk   (clock),
      .core_rst_n (1'b1),
      .scan_en    (1'b1),
      .test_mode  (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int lengths [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    int    file;
    int    chain;
    int    length;
    int    found;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("FAIL: no +lengths= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    foreach (lengths[c]) lengths[c] = 0;
    found = 0;
    while ($fscanf(file, "%d %d\n", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS || length <= 0 || length + PATTERN > MAX_CYCLES) begin
        $display("FAIL: chain %0d of length %0d is out of range", chain, length);
        $finish;
      end
      lengths[chain] = length;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("FAIL: %s gives %0d chains, expected %0d", path, found, CHAINS);
      $finish;
    end
    longest = 0;
    foreach (lengths[c]) longest = (lengths[c] > longest) ? lengths[c] : longest;
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Pattern bits by chain and cycle, and what scan_out showed after each edge
  logic history [CHAINS][MAX_CYCLES];
  logic seen    [CHAINS][MAX_CYCLES];
  int   cycles;

  task automatic shift();
    int seed = SEED;
    int bits;
    cycles = longest + PATTERN;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits          = $random(seed);
        history[c][t] = bits[0];
        scan_in[c]    = history[c][t];
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Every scan flop passes on the inverse of what it holds (SDFH has QN
  // only), so a chain of N flops returns each bit N edges later, inverted
  // when N is odd.
  function automatic int mismatches(int chain, int length, logic unknown_only);
    logic expected;
    logic value;
    int   count;
    count = 0;
    for (int t = length - 1; t < cycles; t++) begin
      expected = history[chain][t - length + 1] ^ length[0];
      value    = seen[chain][t];
      if (value !== 1'b0 && value !== 1'b1) begin
        count++;
      end else if (!unknown_only && value !== expected) begin
        count++;
      end
    end
    return count;
  endfunction

  // The length at which the chain does shift, 0 if none up to the longest
  // chain plus half the pattern
  function automatic int actual_length(int chain);
    for (int length = 1; length <= longest + PATTERN / 2; length++) begin
      if (mismatches(chain, length, 1'b0) == 0) return length;
    end
    return 0;
  endfunction

  initial begin
    int failed;
    int wrong;
    int unknown;
    int found;
    failed = 0;
    read_lengths();
    shift();
    $display("chain  length  compared   wrong  unknown");
    for (int c = 0; c < CHAINS; c++) begin
      unknown = mismatches(c, lengths[c], 1'b1);
      wrong   = mismatches(c, lengths[c], 1'b0) - unknown;
      $display("%5d  %6d  %8d  %6d  %7d", c, lengths[c], cycles - lengths[c] + 1, wrong, unknown);
      if (wrong + unknown > 0) begin
        failed++;
        found = actual_length(c);
        if (found > 0) begin
          $display("FAIL: chain %0d shifts through %0d flops, expected %0d", c, found, lengths[c]);
        end else begin
          $display("FAIL: chain %0d is broken, no length up to %0d returns the pattern", c, longest + PATTERN / 2);
        end
      end
    end
    if (failed == 0) begin
      $display("PASS");
    end
    $finish;
  end

endmodule
