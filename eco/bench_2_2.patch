diff -ruN a/model/rfa_model.sv b/model/rfa_model.sv
--- a/model/rfa_model.sv
+++ b/model/rfa_model.sv
@@ -182,6 +182,59 @@
   endfunction
 
   // ==========================================================================
+  // Bursts of the wrong length
+  // ==========================================================================
+
+  // A test can have the slave answer the next read of a line with a burst
+  // of other than four beats, with an error response on one beat when
+  // error_beat is not negative. The slave takes the plan when it accepts the
+  // read. The line stays failed in the model until the test clears it,
+  // because rows accepted after the read was issued still wait on that read.
+  localparam logic [1:0] OKAY   = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [1:0] DECERR = 2'b11;
+
+  typedef struct {
+    int         beats;
+    int         error_beat;
+    logic [1:0] response;
+  } burst_t;
+
+  burst_t burst_plan  [logic [33:0]];
+  string  burst_fault [logic [33:0]];
+
+  function automatic bit burst_fails(int beats, int error_beat);
+    return beats != 4 || error_beat >= 0;
+  endfunction
+
+  function automatic string burst_name(int beats, int error_beat, logic [1:0] response);
+    if (error_beat < 0) begin
+      return $sformatf("%0d-beat burst", beats);
+    end
+    return $sformatf("%0d-beat burst with %s on beat %0d", beats, response == DECERR ? "DECERR" : "SLVERR",
+                     error_beat);
+  endfunction
+
+  function automatic void plan_burst(logic [33:0] line, int beats, int error_beat, logic [1:0] response);
+    burst_t burst;
+    burst.beats      = beats;
+    burst.error_beat = error_beat;
+    burst.response   = response;
+    burst_plan[line] = burst;
+    if (burst_fails(beats, error_beat)) begin
+      burst_fault[line] = burst_name(beats, error_beat, response);
+    end
+  endfunction
+
+  function automatic void clear_burst(logic [33:0] line);
+    burst_fault.delete(line);
+  endfunction
+
+  function automatic bit line_fails(logic [33:0] line);
+    return line_error(line) || burst_fault.exists(line);
+  endfunction
+
+  // ==========================================================================
   // Reference table and block expansion
   // ==========================================================================
 
@@ -334,7 +387,7 @@
             row.rotation = '0;
             row.header   = 1;
             row.last     = 0;
-            row.error    = line_error(row.address[39:6]);
+            row.error    = line_fails(row.address[39:6]);
             row.access   = 1;
             rows.push_back(row);
           end
@@ -352,7 +405,7 @@
               row.rotation = 4'(xb0 % 16);
               row.header   = 0;
               row.last     = 0;
-              row.error    = line_error(address[39:6]);
+              row.error    = line_fails(address[39:6]);
               row.access   = 1;
               rows.push_back(row);
             end
diff -ruN a/tb/rfa_axi_slave.sv b/tb/rfa_axi_slave.sv
--- a/tb/rfa_axi_slave.sv
+++ b/tb/rfa_axi_slave.sv
@@ -35,6 +35,9 @@
   typedef struct {
     logic [33:0] line;
     longint      due;
+    int          beats;
+    int          error_beat;
+    logic [1:0]  error_response;
   } read_t;
 
   read_t       reads [$];
@@ -75,14 +78,14 @@
   function automatic void present_beat(read_t read, int index);
     logic [39:0] address;
     address = {read.line, 6'h00} + 40'(16 * index);
-    if (beat_error(read.line, index)) begin
+    if (beat_error(read.line, index) || index == read.error_beat) begin
       axi_rdata <= {$urandom, $urandom, $urandom, $urandom};
-      axi_rresp <= 2'b10;
+      axi_rresp <= (index == read.error_beat) ? read.error_response : SLVERR;
     end else begin
       axi_rdata <= memory_chunk(address);
       axi_rresp <= 2'b00;
     end
-    axi_rlast <= (index == 3);
+    axi_rlast <= (index == read.beats - 1);
   endfunction
 
   always @(posedge fabric_clk) begin
@@ -129,8 +132,20 @@
             fail($sformatf("line %h read again while an earlier read of it is outstanding", axi_araddr));
           end
         end
-        read.line = axi_araddr[39:6];
-        read.due  = edge_count + longint'($urandom_range(latency_max, latency_min));
+        read.line           = axi_araddr[39:6];
+        read.due            = edge_count + longint'($urandom_range(latency_max, latency_min));
+        read.beats          = 4;
+        read.error_beat     = -1;
+        read.error_response = SLVERR;
+
+        // A planned burst of another length serves this read only. Beats
+        // past the fourth carry the data of the addresses that follow.
+        if (burst_plan.exists(read.line)) begin
+          read.beats          = burst_plan[read.line].beats;
+          read.error_beat     = burst_plan[read.line].error_beat;
+          read.error_response = burst_plan[read.line].response;
+          burst_plan.delete(read.line);
+        end
         reads.push_back(read);
         if (reads.size() > ROB_LINES) begin
           fail($sformatf("%0d reads outstanding", reads.size()));
@@ -148,7 +163,7 @@
         int next_beat;
         next_beat = beat;
         if (rvalid_q && axi_rready) begin
-          if (beat == 3) begin
+          if (beat == reads[0].beats - 1) begin
             void'(reads.pop_front());
             next_beat = 0;
           end else begin
diff -ruN a/tb/uyuni_rfa_tb.sv b/tb/uyuni_rfa_tb.sv
--- a/tb/uyuni_rfa_tb.sv
+++ b/tb/uyuni_rfa_tb.sv
@@ -371,6 +371,9 @@
     data  = row_data(entry.row);
     where = $sformatf("block %0d row at %h (header %b last %b wide %b)",
                       entry.block, entry.row.address, entry.row.header, entry.row.last, entry.row.wide);
+    if (entry.row.access && burst_fault.exists(entry.row.address[39:6])) begin
+      where = {where, " on a line read with a ", burst_fault[entry.row.address[39:6]]};
+    end
 
     if (pu_row_last !== entry.row.last || pu_row_header !== entry.row.header) begin
       fail($sformatf("%s: seen last %b header %b", where, pu_row_last, pu_row_header));
@@ -1454,6 +1457,223 @@
     close_error_window("error rows under random back-pressure", 3'b111, 3'b111);
   endtask
 
+  // --------------------------------------------------------------------------
+  // Burst length errors
+  // --------------------------------------------------------------------------
+
+  localparam int BURST_DATA_INDEX   = 5;
+  localparam int BURST_HEADER_INDEX = 6;
+
+  // Targets are numbered as the error kinds of their rows
+  localparam int DATA_NARROW_TARGET = GREY_NARROW_KIND;
+  localparam int DATA_WIDE_TARGET   = GREY_WIDE_KIND;
+  localparam int HEADER_TARGET      = HEADER_ERROR_KIND;
+
+  int burst_data_count   = 0;
+  int burst_header_count = 0;
+
+  // Four rows over one fresh line of the line reference, in the given slice
+  function automatic block_t burst_data_block(bit wide, int slice);
+    int set;
+    int variant;
+    int tile;
+    set     = burst_data_count % 64;
+    variant = burst_data_count / 64;
+    tile    = ((43 * set) % 64) + 64 * (variant % 4);
+    burst_data_count++;
+    return make_block(BURST_DATA_INDEX, 1'b0, wide, wide ? tile * 32 : tile * 64,
+                      8 * ((variant / 4) % 8) + slice, wide ? 32 : 64, 1);
+  endfunction
+
+  // One sample of a compressed reference: a header row on a fresh header
+  // line, then one data row. Even tiles keep two blocks off one header line.
+  function automatic block_t burst_header_block();
+    block_t b;
+    b = make_block(BURST_HEADER_INDEX, 1'b0, 1'b0, 128 * burst_header_count, burst_header_count % 8, 1, 1);
+    burst_header_count++;
+    return b;
+  endfunction
+
+  function automatic block_t burst_target(int target);
+    case (target)
+      DATA_NARROW_TARGET: return burst_data_block(1'b0, burst_data_count % 4);
+      DATA_WIDE_TARGET:   return burst_data_block(1'b1, burst_data_count % 4);
+      default:            return burst_header_block();
+    endcase
+  endfunction
+
+  // The line whose read gets the planned burst: the header line of a header
+  // target, the only line of a data target
+  function automatic logic [33:0] burst_line(block_t b);
+    logic [33:0] lines [$];
+    block_lines(b, lines);
+    return lines[0];
+  endfunction
+
+  function automatic string target_name(int target);
+    case (target)
+      DATA_NARROW_TARGET: return "8-bit data line";
+      DATA_WIDE_TARGET:   return "16-bit data line";
+      default:            return "header line";
+    endcase
+  endfunction
+
+  // First, middle or last beat, by target
+  function automatic int error_beat_of(int beats, int target);
+    case (target)
+      DATA_NARROW_TARGET: return 0;
+      DATA_WIDE_TARGET:   return beats / 2;
+      default:            return beats - 1;
+    endcase
+  endfunction
+
+  // The target block goes twice, so that the second waits on the first's
+  // read, and a block on a fresh line of the same slice follows it, whose
+  // read comes right behind. A failed line must then be read again and come
+  // back good, a good line must hit.
+  task automatic burst_step(int target, int beats, int error_beat, logic [1:0] response, bit hold);
+    block_t      b;
+    block_t      follower;
+    logic [33:0] line;
+    int          earlier_reads;
+    bit          fails;
+    bit [2:0]    kinds;
+    string       name;
+
+    b        = burst_target(target);
+    line     = burst_line(b);
+    follower = burst_data_block(1'b0, int'(line[1:0]));
+    fails    = burst_fails(beats, error_beat);
+    kinds    = fails ? 3'(1 << target) : 3'b000;
+    name     = $sformatf("%s, %s", target_name(target), burst_name(beats, error_beat, response));
+    earlier_reads = reads_of(line);
+
+    plan_burst(line, beats, error_beat, response);
+    open_error_window();
+    row_hold = hold;
+    send_block(b);
+    send_block(b);
+    send_block(follower);
+    if (hold) begin
+      wait_cycles(300);
+      row_hold = 1'b0;
+    end
+    wait_idle();
+    close_error_window(name, kinds, hold ? kinds : 3'b000);
+    if (burst_plan.exists(line)) begin
+      fail($sformatf("%s: line %h was never read", name, {line, 6'h00}));
+    end
+    if (reads_of(line) != earlier_reads + 1) begin
+      fail($sformatf("%s: line %h read %0d times, expected once", name, {line, 6'h00},
+                     reads_of(line) - earlier_reads));
+    end
+
+    // Read again, with good data
+    clear_burst(line);
+    open_error_window();
+    send_block(b);
+    wait_idle();
+    close_error_window({name, ", next access"}, 3'b000);
+    if (reads_of(line) != earlier_reads + (fails ? 2 : 1)) begin
+      fail($sformatf("%s: line %h read %0d times in all, expected %0d", name, {line, 6'h00},
+                     reads_of(line) - earlier_reads, fails ? 2 : 1));
+    end
+  endtask
+
+  task automatic case_burst_length();
+    int          lengths   [8] = '{1, 2, 3, 4, 5, 8, 9, 12};
+    logic [1:0]  responses [3] = '{OKAY, SLVERR, DECERR};
+    block_t      targets [$];
+    logic [33:0] lines   [$];
+    int          earlier_reads [$];
+    bit          failed_lines  [$];
+    int          target;
+    int          step;
+
+    load_reference(BURST_DATA_INDEX, line_reference(100, 4'hF));
+    load_reference(BURST_HEADER_INDEX, make_reference(28'(101 * 512), 16383, 64, 1'b0, 1'b1, 4'hF,
+                                                      {28'(102 * 512), 12'h000}));
+    wait_idle();
+
+    // The slave waits long enough for the second block to reach its slice
+    // before the first read returns, so that it waits on that read rather
+    // than reading the line again after a failed fill.
+    slave_ready_percent = 100;
+    slave_latency_min   = 30;
+    slave_latency_max   = 30;
+    slave_gap_percent   = 10;
+
+    // Every length on every kind of line, alone, with SLVERR and with
+    // DECERR, the row port ready or under random back-pressure
+    step = 0;
+    foreach (lengths[i]) begin
+      foreach (responses[r]) begin
+        for (target = DATA_NARROW_TARGET; target <= HEADER_TARGET; target++) begin
+          row_ready_percent = step % 2 ? 40 : 100;
+          burst_step(target, lengths[i], r ? error_beat_of(lengths[i], target) : -1, responses[r], 1'b0);
+          step++;
+        end
+      end
+    end
+    row_ready_percent = 100;
+
+    // Error rows of short and long bursts held at the port
+    for (target = DATA_NARROW_TARGET; target <= HEADER_TARGET; target++) begin
+      burst_step(target, 2, -1, OKAY, 1'b1);
+      burst_step(target, 9, -1, OKAY, 1'b1);
+      burst_step(target, 3, error_beat_of(3, target), DECERR, 1'b1);
+    end
+
+    // Failed and good lines back to back behind a slow slave, under random
+    // back-pressure, so that each line of the reorder buffer is reused
+    slave_ready_percent = 70;
+    slave_latency_min   = 20;
+    slave_latency_max   = 80;
+    row_ready_percent   = 30;
+    open_error_window();
+    for (int n = 0; n < 40; n++) begin
+      int beats;
+      int error_beat;
+      target     = n % 3;
+      beats      = lengths[(5 * n) % 8];
+      error_beat = (n % 4 == 3) ? error_beat_of(beats, target) : -1;
+      targets.push_back(burst_target(target));
+      lines.push_back(burst_line(targets[n]));
+      earlier_reads.push_back(reads_of(lines[n]));
+      failed_lines.push_back(burst_fails(beats, error_beat));
+      plan_burst(lines[n], beats, error_beat, n % 8 == 3 ? SLVERR : DECERR);
+      send_block(targets[n]);
+      send_block(burst_data_block(n[0], n % 4));
+    end
+    wait_idle();
+    close_error_window("burst train", 3'b111);
+    foreach (lines[n]) begin
+      if (burst_plan.exists(lines[n]) || reads_of(lines[n]) != earlier_reads[n] + 1) begin
+        fail($sformatf("burst train: line %h read %0d times, expected once", {lines[n], 6'h00},
+                       reads_of(lines[n]) - earlier_reads[n]));
+      end
+    end
+
+    // The failed lines are read again, the good ones hit
+    foreach (lines[n]) begin
+      clear_burst(lines[n]);
+    end
+    open_error_window();
+    foreach (targets[n]) begin
+      send_block(targets[n]);
+    end
+    wait_idle();
+    close_error_window("burst train, next access", 3'b000);
+    foreach (lines[n]) begin
+      if (reads_of(lines[n]) != earlier_reads[n] + (failed_lines[n] ? 2 : 1)) begin
+        fail($sformatf("burst train: line %h read %0d times in all, expected %0d", {lines[n], 6'h00},
+                       reads_of(lines[n]) - earlier_reads[n], failed_lines[n] ? 2 : 1));
+      end
+    end
+    row_ready_percent = 100;
+    directed_slave();
+  endtask
+
   // Long back-pressure and a full reorder buffer behind a slow slave
   task automatic case_back_pressure();
     load_reference(9, make_reference(28'h05000, 1920, 1080, 1'b0, 1'b0, 4'hF, 40'h0));
@@ -2001,6 +2221,8 @@
     case_read_errors();
     phase("error row data of every error path");
     case_error_data();
+    phase("bursts of the wrong length");
+    case_burst_length();
   endtask
 
   task automatic test_error_data();
@@ -2009,6 +2231,12 @@
     case_error_data();
   endtask
 
+  task automatic test_burst_length();
+    directed_slave();
+    phase("bursts of the wrong length");
+    case_burst_length();
+  endtask
+
   task automatic test_table_order();
     directed_slave();
     phase("table write behind a block");
@@ -2435,6 +2663,7 @@
       "random":            test_random($test$plusargs("slow") ? 500 : 1200);
       "clamp_edges":       test_clamp_edges();
       "error_data":        test_error_data();
+      "burst_length":      test_burst_length();
       "table_order":       test_table_order();
       "miss_then_hit":     test_miss_then_hit();
       "held_lookup":       test_held_lookup();
