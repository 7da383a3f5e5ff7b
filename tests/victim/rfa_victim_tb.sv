// ============================================================================
// rfa_victim_tb.sv : victim choice of the cache slices
// ============================================================================

`timescale 1ns/1ps

module rfa_victim_tb;

  import rfa_model::*;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real FABRIC_PHASE_NS  = 0.317;
  localparam int  RESET_CYCLES     = 5;
  localparam int  READY_LIMIT      = 1000;
  localparam int  STALL_LIMIT      = 3000;
  localparam int  CYCLE_LIMIT      = 60000;
  localparam int  QUIET_CYCLES     = 100;

  // Stream
  localparam int  SETS_PER_SLICE   = 3;
  localparam int  SETS             = 4 * SETS_PER_SLICE;
  localparam int  VARIANTS         = 32;
  localparam int  POOL_LINES       = 8;
  localparam int  ACCESSES_PER_SET = 35;
  localparam int  GAP_MAX          = 7;
  localparam int  INVALIDATES      = 2;

  // Every reference has the same picture, so each line can be reached under
  // every way mask. The base is a multiple of 512 pages (2 MB).
  localparam int          REFERENCES    = 6;
  localparam logic [27:0] BASE          = 28'h03A_5C00;
  localparam int          PADDED_WIDTH  = 16383;
  localparam int          PADDED_HEIGHT = 64;

  localparam logic [3:0]  WAY_MASKS [REFERENCES] = '{4'hF, 4'h6, 4'hB, 4'h8, 4'h5, 4'hE};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns  = 0.943;
  int   core_high_ps;
  int   core_low_ps;
  logic core_clk        = 1'b0;
  logic fabric_clk      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps  = int'(core_period_ns * 1000.0) - core_high_ps;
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

  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;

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
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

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

  int slave_outstanding;
  int slave_errors;

  rfa_axi_slave u_slave (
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
    .ready_percent (100),
    .latency_min   (4),
    .latency_max   (12),
    .gap_percent   (10),
    .outstanding   (slave_outstanding),
    .errors        (slave_errors)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    bit          hit;
    int          way;
    bit          round_robin;
    bit          evicts;
    logic [33:0] evicted;
  } prediction_t;

  typedef struct {
    int          number;
    int          set_index;
    int          variant;
    int          row;
    int          reference;
    logic [33:0] line;
    prediction_t prediction;
  } access_t;

  typedef struct {
    row_t row;
    int   access;
  } expected_t;

  reference_model model;
  reference_model plan;
  int             seed;
  bit             running       = 1'b0;
  bit             failed        = 1'b0;
  longint         cycle         = 0;
  longint         start_cycle   = 0;
  int             access_number = 0;

  expected_t      expected [$];
  logic [39:0]    reads    [$];

  // Sets under test, their lines and the pool of each
  int             set_slice  [SETS];
  int             set_number [SETS];
  logic [33:0]    lines      [SETS][VARIANTS];
  int             order      [SETS][VARIANTS];
  int             pool       [SETS][POOL_LINES];
  int             next_fresh [SETS];
  int             remaining  [SETS];

  // Cache image of every set under test. last_way is -1 until the first
  // allocation in the set after the reset walk.
  logic [33:0]    way_line  [SETS][4];
  bit             way_valid [SETS][4];
  int             last_way  [SETS];

  // Statistics
  int             hits              = 0;
  int             misses            = 0;
  int             evictions         = 0;
  int             hits_outside_mask = 0;
  int             invalidates       = 0;
  int             round_robin_of [REFERENCES];
  int             misses_of      [REFERENCES];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // The first failure ends the run
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s", message);
    end
    $finish;
  endfunction

  function automatic string line_address(logic [33:0] line);
    return $sformatf("0x%010h", {line, 6'h00});
  endfunction

  function automatic string set_name(int set_index);
    return $sformatf("slice %0d set %0d", set_slice[set_index], set_number[set_index]);
  endfunction

  function automatic string set_state(int set_index);
    string text;
    string validity;
    text = "";
    for (int way = 0; way < 4; way++) begin
      validity = way_valid[set_index][way] ? "valid" : "invalid";
      text     = {text, $sformatf("way %0d %s %s, ", way, line_address(way_line[set_index][way]), validity)};
    end
    if (last_way[set_index] < 0) begin
      return {text, "last way unknown"};
    end
    return {text, $sformatf("last way %0d", last_way[set_index])};
  endfunction

  function automatic string access_name(access_t access);
    return $sformatf("access %0d, %s, line %s (row %0d, reference %0d, ways %h)",
                     access.number, set_name(access.set_index), line_address(access.line), access.row,
                     access.reference, WAY_MASKS[access.reference]);
  endfunction

  function automatic string prediction_name(prediction_t prediction);
    if (prediction.hit) begin
      return $sformatf("predicted a hit in way %0d", prediction.way);
    end
    if (prediction.evicts) begin
      return $sformatf("predicted a miss with victim way %0d, evicting %s", prediction.way,
                       line_address(prediction.evicted));
    end
    return $sformatf("predicted a miss with victim way %0d, which was invalid", prediction.way);
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Request handshakes, rows and watchdog
  always @(posedge core_clk) begin
    cycle = cycle + 1;

    if (running) begin
      if ($isunknown({pu_req_ready, pu_row_valid})) begin
        fail($sformatf("pu_req_ready or pu_row_valid unknown at cycle %0d", cycle));
      end

      // Rows of each accepted packet
      if (pu_req_valid && pu_req_ready) begin
        row_t      rows [$];
        expected_t entry;
        rows.delete();
        model.accept(pu_req_data, rows);
        foreach (rows[i]) begin
          entry.row    = rows[i];
          entry.access = access_number;
          expected.push_back(entry);
        end
      end

      if (pu_row_valid && pu_row_ready) begin
        check_row();
      end

      if (slave_errors != 0) begin
        fail($sformatf("the AXI slave found %0d protocol errors (access %0d)", slave_errors, access_number));
      end
      if (cycle - start_cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog, %0d core cycles reached at access %0d", CYCLE_LIMIT, access_number));
      end
    end
  end

  function automatic void check_row();
    expected_t    entry;
    logic [127:0] data;
    if (expected.size() == 0) begin
      fail($sformatf("row returned with none expected at access %0d (data %h error %b)",
                     access_number, pu_row_data, pu_row_error));
      return;
    end
    entry = expected.pop_front();
    data  = row_data(entry.row);
    if ($isunknown({pu_row_last, pu_row_header, pu_row_error}) || pu_row_last !== entry.row.last
        || pu_row_header !== entry.row.header || pu_row_error !== entry.row.error || pu_row_data !== data) begin
      fail({$sformatf("access %0d, row at %h: expected data %h last %b header %b error %b, ", entry.access,
                      entry.row.address, data, entry.row.last, entry.row.header, entry.row.error),
            $sformatf("seen data %h last %b header %b error %b", pu_row_data, pu_row_last, pu_row_header,
                      pu_row_error)});
    end
  endfunction

  // AR handshakes
  always @(posedge fabric_clk) begin
    if (running && fabric_rst_n && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      reads.push_back(axi_araddr);
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic reference_t line_reference(int index);
    reference_t r;
    r.base          = BASE;
    r.padded_width  = PADDED_WIDTH;
    r.padded_height = PADDED_HEIGHT;
    r.tall          = 1'b0;
    r.compressed    = 1'b0;
    r.way_mask      = WAY_MASKS[index];
    r.header_base   = 40'h0;
    return r;
  endfunction

  // Tile t of a row starts at set 3t mod 64, so tile (43 s mod 64) + 64 k
  // holds set s, and luma row q of a tile row lies in slice q. The variant
  // selects k (0 to 3) and the tile row (0 to 7), which set the tag.
  function automatic block_t line_block(int reference, int slice, int set, int variant, int row);
    block_t b;
    int     tile;
    tile              = ((43 * set) % 64) + 64 * (variant % 4);
    b.reference_index = 4'(reference);
    b.plane           = 1'b0;
    b.wide            = 1'b0;
    b.pos_x           = tile * 64 + 16 * row;
    b.pos_y           = 8 * (variant / 4) + slice;
    b.mv_x            = 0;
    b.mv_y            = 0;
    b.width           = 16;
    b.height          = 1;
    return b;
  endfunction

  // Translates one access with the reference model and checks that it is a
  // single row on the intended slice, set and row
  function automatic logic [33:0] target_line(int reference, int set_index, int variant, int row);
    row_t rows [$];
    plan.expand(block_packet(line_block(reference, set_slice[set_index], set_number[set_index], variant, row)),
                rows);
    if (rows.size() != 1 || !rows[0].access || rows[0].error) begin
      fail($sformatf("setup, %s variant %0d row %0d gives %0d rows", set_name(set_index), variant, row,
                     rows.size()));
      return '0;
    end
    if (int'(rows[0].address[7:6]) != set_slice[set_index]
        || int'(rows[0].address[13:8]) != set_number[set_index]
        || int'(rows[0].address[5:4]) != row) begin
      fail($sformatf("setup, %s variant %0d row %0d lands at %h", set_name(set_index), variant, row,
                     rows[0].address));
    end
    return rows[0].address[39:6];
  endfunction

  function automatic bit resident(int set_index, logic [33:0] line);
    for (int way = 0; way < 4; way++) begin
      if (way_valid[set_index][way] && way_line[set_index][way] == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Setup
  // ==========================================================================

  task automatic plan_references();
    row_t rows [$];
    plan = new();
    for (int index = 0; index < REFERENCES; index++) begin
      plan.accept(table_packet(4 * index, word0(line_reference(index))), rows);
      plan.accept(table_packet(4 * index + 1, word1(line_reference(index))), rows);
    end
  endtask

  // Set 61 takes tile 255 at k = 3, whose last chunk lies past the padded
  // width and would be moved by the clamp, so it is left out.
  task automatic choose_sets();
    int numbers [$];
    for (int set = 0; set < 64; set++) begin
      if (set != 61) begin
        numbers.push_back(set);
      end
    end
    numbers.shuffle();
    for (int set_index = 0; set_index < SETS; set_index++) begin
      set_slice[set_index]  = set_index / SETS_PER_SLICE;
      set_number[set_index] = numbers[set_index];
    end
  endtask

  task automatic plan_lines();
    int variants [$];
    for (int set_index = 0; set_index < SETS; set_index++) begin
      for (int variant = 0; variant < VARIANTS; variant++) begin
        lines[set_index][variant] = target_line(0, set_index, variant, 0);
        for (int other = 0; other < variant; other++) begin
          if (lines[set_index][other] == lines[set_index][variant]) begin
            fail($sformatf("setup, %s variants %0d and %0d share line %s", set_name(set_index), other, variant,
                           line_address(lines[set_index][variant])));
          end
        end
      end

      // Pool first, fresh lines after it
      variants.delete();
      for (int variant = 0; variant < VARIANTS; variant++) begin
        variants.push_back(variant);
      end
      variants.shuffle();
      foreach (variants[i]) begin
        order[set_index][i] = variants[i];
        if (i < POOL_LINES) begin
          pool[set_index][i] = variants[i];
        end
      end
      next_fresh[set_index] = POOL_LINES;

      remaining[set_index] = ACCESSES_PER_SET;
      last_way[set_index]  = -1;
      for (int way = 0; way < 4; way++) begin
        way_line[set_index][way]  = '0;
        way_valid[set_index][way] = 1'b0;
      end
    end
    for (int index = 0; index < REFERENCES; index++) begin
      round_robin_of[index] = 0;
      misses_of[index]      = 0;
    end
  endtask

  // ==========================================================================
  // Victim prediction
  // ==========================================================================

  function automatic int lowest_way(logic [3:0] ways);
    for (int way = 0; way < 4; way++) begin
      if (ways[way]) begin
        return way;
      end
    end
    return -1;
  endfunction

  // First candidate after the last way chosen, from way 3 round to way 0
  function automatic int way_after(logic [3:0] ways, int last);
    for (int step = 1; step <= 4; step++) begin
      if (ways[(last + step) % 4]) begin
        return (last + step) % 4;
      end
    end
    return -1;
  endfunction

  // With one access at a time no way is pending or referenced, so every way
  // of the mask is a candidate.
  function automatic prediction_t predict(int set_index, logic [33:0] line, logic [3:0] way_mask,
                                          int number);
    prediction_t prediction;
    logic [3:0]  invalid;
    prediction     = '{default: '0};
    prediction.way = -1;

    for (int way = 0; way < 4; way++) begin
      if (way_valid[set_index][way] && way_line[set_index][way] == line) begin
        prediction.hit = 1'b1;
        prediction.way = way;
        return prediction;
      end
    end

    for (int way = 0; way < 4; way++) begin
      invalid[way] = way_mask[way] && !way_valid[set_index][way];
    end
    if (invalid != 4'h0) begin
      prediction.way = lowest_way(invalid);
    end else begin
      if (last_way[set_index] < 0) begin
        fail($sformatf("setup, access %0d, %s: every way of mask %h valid with the last way unknown", number,
                       set_name(set_index), way_mask));
      end
      prediction.way         = way_after(way_mask, last_way[set_index]);
      prediction.round_robin = 1'b1;
    end
    prediction.evicts  = way_valid[set_index][prediction.way];
    prediction.evicted = way_line[set_index][prediction.way];
    return prediction;
  endfunction

  function automatic void allocate(access_t access);
    int set_index;
    int way;
    set_index = access.set_index;
    way       = access.prediction.way;
    way_line[set_index][way]  = access.line;
    way_valid[set_index][way] = 1'b1;
    last_way[set_index]       = way;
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
      if (++waited > READY_LIMIT) begin
        fail($sformatf("packet %h not accepted within %0d cycles (access %0d)", packet, READY_LIMIT,
                       access_number));
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    pu_req_valid = 1'b0;
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (pu_req_ready !== 1'b1) begin
      if (++waited > READY_LIMIT) begin
        fail($sformatf("pu_req_ready not raised within %0d cycles of the reset release", READY_LIMIT));
      end
      @(negedge core_clk);
    end
  endtask

  // Every row back and no read outstanding
  task automatic wait_done(string what);
    int waited = 0;
    while (expected.size() > 0 || slave_outstanding > 0) begin
      if (++waited > STALL_LIMIT) begin
        fail($sformatf("%s: stalled for %0d cycles with %0d rows expected and %0d reads outstanding", what,
                       STALL_LIMIT, expected.size(), slave_outstanding));
      end
      @(negedge core_clk);
    end
  endtask

  // Reads seen since the last access, judged against the prediction
  function automatic void check_reads(access_t access);
    int own_reads;
    own_reads = 0;
    foreach (reads[i]) begin
      if (reads[i][39:6] == access.line) begin
        own_reads++;
      end else begin
        fail($sformatf("%s: %s, seen a read of another line %s (slice %0d set %0d)", access_name(access),
                       prediction_name(access.prediction), line_address(reads[i][39:6]), reads[i][7:6],
                       reads[i][13:8]));
        $display("set state before the access: %s", set_state(access.set_index));
        return;
      end
    end
    reads.delete();

    if (access.prediction.hit && own_reads != 0) begin
      fail($sformatf("%s: %s, seen a read of the line", access_name(access),
                     prediction_name(access.prediction)));
    end else if (!access.prediction.hit && own_reads == 0) begin
      fail($sformatf("%s: %s, seen no read of the line", access_name(access),
                     prediction_name(access.prediction)));
    end else if (own_reads > 1) begin
      fail($sformatf("%s: %s, seen %0d reads of the line", access_name(access),
                     prediction_name(access.prediction), own_reads));
    end
    if (failed) begin
      $display("set state before the access: %s", set_state(access.set_index));
    end
  endfunction

  // Picks a line held in the set, a pool line not held, or a fresh line
  function automatic int choose_variant(int set_index);
    int held [$];
    int absent [$];
    int slot;
    int draw;
    for (int i = 0; i < POOL_LINES; i++) begin
      if (resident(set_index, lines[set_index][pool[set_index][i]])) begin
        held.push_back(i);
      end else begin
        absent.push_back(i);
      end
    end

    draw = random_range(0, 99);
    if (draw < 45 && held.size() > 0) begin
      return pool[set_index][held[random_range(0, held.size() - 1)]];
    end
    if (draw < 85 || next_fresh[set_index] == VARIANTS) begin
      return pool[set_index][absent[random_range(0, absent.size() - 1)]];
    end

    // A fresh line takes the pool slot of one not held
    slot = absent[random_range(0, absent.size() - 1)];
    pool[set_index][slot] = order[set_index][next_fresh[set_index]];
    next_fresh[set_index]++;
    return pool[set_index][slot];
  endfunction

  task automatic run_access(int set_index);
    access_t    access;
    logic [3:0] way_mask;
    access_number++;
    access.number    = access_number;
    access.set_index = set_index;
    access.variant   = choose_variant(set_index);
    access.row       = random_range(0, 3);
    access.reference = random_range(0, REFERENCES - 1);
    way_mask         = WAY_MASKS[access.reference];
    access.line      = target_line(access.reference, set_index, access.variant, access.row);
    if (access.line != lines[set_index][access.variant]) begin
      fail($sformatf("setup, access %0d, %s: line %s differs from the planned %s", access.number,
                     set_name(set_index), line_address(access.line),
                     line_address(lines[set_index][access.variant])));
    end
    access.prediction = predict(set_index, access.line, way_mask, access.number);

    send(block_packet(line_block(access.reference, set_slice[set_index], set_number[set_index], access.variant,
                                 access.row)));
    wait_done(access_name(access));
    check_reads(access);

    // Statistics and cache image
    if (access.prediction.hit) begin
      hits++;
      if (!way_mask[access.prediction.way]) begin
        hits_outside_mask++;
      end
    end else begin
      misses++;
      misses_of[access.reference]++;
      if (access.prediction.evicts) begin
        evictions++;
      end
      if (access.prediction.round_robin) begin
        round_robin_of[access.reference]++;
      end
      allocate(access);
    end
    remaining[set_index]--;

    repeat (random_range(0, GAP_MAX)) @(negedge core_clk);
  endtask

  // An invalidate clears the valid bits of its ways in every set and keeps
  // the tags and the last way chosen.
  task automatic run_invalidate();
    logic [3:0] way_mask;
    way_mask = 4'(random_range(1, 15));
    send(invalidate_packet(way_mask));
    wait_done($sformatf("invalidate of ways %h after access %0d", way_mask, access_number));
    for (int set_index = 0; set_index < SETS; set_index++) begin
      for (int way = 0; way < 4; way++) begin
        if (way_mask[way]) begin
          way_valid[set_index][way] = 1'b0;
        end
      end
    end
    invalidates++;
  endtask

  // ==========================================================================
  // Access stream
  // ==========================================================================

  function automatic int open_set(int slice = -1, int excluded = -1);
    int candidates [$];
    for (int set_index = 0; set_index < SETS; set_index++) begin
      if (remaining[set_index] > 0 && set_index != excluded
          && (slice < 0 || set_slice[set_index] == slice)) begin
        candidates.push_back(set_index);
      end
    end
    return (candidates.size() == 0) ? -1 : candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic int accesses_left();
    int total = 0;
    foreach (remaining[i]) begin
      total += remaining[i];
    end
    return total;
  endfunction

  // Runs on one set, stretches that alternate between two sets of one
  // slice, and scattered accesses over all sets
  task automatic run_stream();
    int total;
    int next_invalidate;
    int first;
    int second;
    int length;
    total           = accesses_left();
    next_invalidate = 1;

    while (accesses_left() > 0) begin
      if (next_invalidate <= INVALIDATES && access_number >= next_invalidate * total / (INVALIDATES + 1)) begin
        run_invalidate();
        next_invalidate++;
      end

      case (random_range(0, 2))
        0: begin
          first  = open_set();
          length = random_range(3, 8);
          for (int n = 0; n < length && remaining[first] > 0; n++) begin
            run_access(first);
          end
        end
        1: begin
          first  = open_set();
          second = open_set(set_slice[first], first);
          length = random_range(4, 10);
          for (int n = 0; n < length && remaining[first] > 0 && (second < 0 || remaining[second] > 0);
               n++) begin
            run_access((n % 2 == 1 && second >= 0) ? second : first);
          end
        end
        default: begin
          length = random_range(2, 5);
          for (int n = 0; n < length && accesses_left() > 0; n++) begin
            run_access(open_set());
          end
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real reset_length_ns;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    reset_length_ns = RESET_CYCLES * ((core_period_ns > FABRIC_PERIOD_NS) ? core_period_ns : FABRIC_PERIOD_NS);

    model = new();
    plan_references();
    choose_sets();
    plan_lines();
    $display("seed %0d, sets %0d %0d %0d (nw), %0d %0d %0d (ne), %0d %0d %0d (sw), %0d %0d %0d (se)", seed,
             set_number[0], set_number[1], set_number[2], set_number[3], set_number[4], set_number[5],
             set_number[6], set_number[7], set_number[8], set_number[9], set_number[10], set_number[11]);

    // Both resets from time zero
    #(reset_length_ns);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    pu_row_ready = 1'b1;
    start_cycle  = cycle;
    running      = 1'b1;
    wait_ready();

    for (int index = 0; index < REFERENCES; index++) begin
      send(table_packet(4 * index, word0(line_reference(index))));
      send(table_packet(4 * index + 1, word1(line_reference(index))));
    end

    run_stream();

    // No late read
    repeat (QUIET_CYCLES) @(negedge core_clk);
    if (reads.size() > 0) begin
      fail($sformatf("read of %s after the last access", line_address(reads[0][39:6])));
    end
    wait_done("end of the stream");

    // Stream coverage
    if (hits_outside_mask == 0 || evictions == 0) begin
      fail($sformatf("stream coverage, %0d hits outside the mask and %0d evictions", hits_outside_mask,
                     evictions));
    end
    for (int index = 0; index < REFERENCES; index++) begin
      if ($countones(WAY_MASKS[index]) > 1 && round_robin_of[index] == 0) begin
        fail($sformatf("stream coverage, no round-robin victim under ways %h", WAY_MASKS[index]));
      end
    end

    // Summary
    begin
      string text;
      text = "misses and round-robin victims by way mask:";
      for (int index = 0; index < REFERENCES; index++) begin
        text = {text, $sformatf(" %h %0d/%0d", WAY_MASKS[index], misses_of[index], round_robin_of[index])};
      end
      $display("%s", text);
    end
    $display("accesses %0d, hits %0d, misses %0d, evictions %0d, hits outside the mask %0d, %s", access_number,
             hits, misses, evictions, hits_outside_mask,
             $sformatf("invalidates %0d, cycles %0d", invalidates, cycle - start_cycle));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
