diff -ruN a/model/rfa_model.sv b/model/rfa_model.sv
--- a/model/rfa_model.sv
+++ b/model/rfa_model.sv
@@ -20,6 +20,7 @@
     bit          last;
     bit          error;
     bit          access;
+    bit          wide;
   } row_t;
 
   typedef struct {
@@ -130,9 +131,21 @@
     return rotated;
   endfunction
 
+  // Mid-grey fill of a data row that failed: 0x80 in every byte of an
+  // 8-bit block, 0x0200 in every little-endian sample of a 16-bit one
+  localparam logic [127:0] GREY_NARROW = {16{8'h80}};
+  localparam logic [127:0] GREY_WIDE   = {8{16'h0200}};
+
+  function automatic logic [127:0] error_data(row_t row);
+    if (row.header) begin
+      return '0;
+    end
+    return row.wide ? GREY_WIDE : GREY_NARROW;
+  endfunction
+
   function automatic logic [127:0] row_data(row_t row);
     if (row.error) begin
-      return '0;
+      return error_data(row);
     end
     if (row.header) begin
       return memory_chunk(row.address);
@@ -273,11 +286,13 @@
         row.last     = 1;
         row.error    = 1;
         row.access   = 0;
+        row.wide     = b.wide;
         rows.push_back(row);
         return;
       end
 
       // Plane geometry
+      row.wide      = b.wide;
       sample_bytes  = b.plane ? 2 * (1 + b.wide) : 1 + b.wide;
       tile_rows     = b.plane ? 4 * (1 + r.tall) : 8 * (1 + r.tall);
       tile_lines    = 8 * (1 + r.tall);
diff -ruN a/tb/uyuni_rfa_tb.sv b/tb/uyuni_rfa_tb.sv
--- a/tb/uyuni_rfa_tb.sv
+++ b/tb/uyuni_rfa_tb.sv
@@ -221,6 +221,15 @@
   bit             row_waiting         = 1'b0;
   logic [130:0]   row_waiting_value;
 
+  // Error rows by kind: grey 8-bit, grey 16-bit, zero header
+  localparam int  GREY_NARROW_KIND    = 0;
+  localparam int  GREY_WIDE_KIND      = 1;
+  localparam int  HEADER_ERROR_KIND   = 2;
+
+  string          error_kind_name [3] = '{"grey 8-bit", "grey 16-bit", "zero header"};
+  longint         error_rows_of   [3] = '{0, 0, 0};
+  longint         held_errors_of  [3] = '{0, 0, 0};
+
   // After a core reset ends, pu_req_ready stays low through the three
   // synchronizer stages, the slice reset register, the 64-cycle tag walk and
   // the slice and port output registers
@@ -290,6 +299,10 @@
     finished = 1'b1;
     $display("rows %0d, error rows %0d, tolerated error rows %0d, reads %0d, coefficient beats %0d, cycles %0d",
              rows_returned, error_rows, tolerated_rows, ar_total, coef_beats, cycle);
+    $display("error rows: grey 8-bit %0d (%0d held), grey 16-bit %0d (%0d held), zero header %0d (%0d held)",
+             error_rows_of[GREY_NARROW_KIND], held_errors_of[GREY_NARROW_KIND],
+             error_rows_of[GREY_WIDE_KIND], held_errors_of[GREY_WIDE_KIND],
+             error_rows_of[HEADER_ERROR_KIND], held_errors_of[HEADER_ERROR_KIND]);
     if (total_errors() == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -309,6 +322,13 @@
   // Request acceptance and row check
   // ==========================================================================
 
+  function automatic int error_kind(row_t row);
+    if (row.header) begin
+      return HEADER_ERROR_KIND;
+    end
+    return row.wide ? GREY_WIDE_KIND : GREY_NARROW_KIND;
+  endfunction
+
   function automatic void accept_request(logic [95:0] packet);
     row_t      rows [$];
     expected_t entry;
@@ -349,21 +369,22 @@
     end
     entry = expected.pop_front();
     data  = row_data(entry.row);
-    where = $sformatf("block %0d row at %h (header %b last %b)",
-                      entry.block, entry.row.address, entry.row.header, entry.row.last);
+    where = $sformatf("block %0d row at %h (header %b last %b wide %b)",
+                      entry.block, entry.row.address, entry.row.header, entry.row.last, entry.row.wide);
 
     if (pu_row_last !== entry.row.last || pu_row_header !== entry.row.header) begin
       fail($sformatf("%s: seen last %b header %b", where, pu_row_last, pu_row_header));
     end
     if (entry.row.error) begin
-      if (pu_row_error !== 1'b1 || pu_row_data !== '0) begin
-        fail($sformatf("%s: error row expected, seen error %b data %h", where, pu_row_error, pu_row_data));
+      if (pu_row_error !== 1'b1 || pu_row_data !== data) begin
+        fail($sformatf("%s: error row expected with data %h, seen error %b data %h",
+                       where, data, pu_row_error, pu_row_data));
       end
     end else if (pu_row_error === 1'b1) begin
       if (!entry.may_error) begin
         fail($sformatf("%s: unexpected error row", where));
-      end else if (pu_row_data !== '0) begin
-        fail($sformatf("%s: error row with data %h", where, pu_row_data));
+      end else if (pu_row_data !== error_data(entry.row)) begin
+        fail($sformatf("%s: error row with data %h, expected %h", where, pu_row_data, error_data(entry.row)));
       end
       tolerated_rows++;
     end else if (pu_row_data !== data) begin
@@ -374,6 +395,10 @@
     rows_returned++;
     if (pu_row_error === 1'b1) begin
       error_rows++;
+      error_rows_of[error_kind(entry.row)]++;
+      if (row_waiting) begin
+        held_errors_of[error_kind(entry.row)]++;
+      end
     end
     if (entry.block != current_block) begin
       current_block = entry.block;
@@ -1241,6 +1266,194 @@
     row_ready_percent = 100;
   endtask
 
+  // --------------------------------------------------------------------------
+  // Error row data
+  // --------------------------------------------------------------------------
+
+  longint error_mark      [3];
+  longint held_error_mark [3];
+
+  function automatic void open_error_window();
+    error_mark      = error_rows_of;
+    held_error_mark = held_errors_of;
+  endfunction
+
+  // Error rows of each kind since the window opened. A kind in seen_kinds
+  // must have come back at least once and every other kind never; a kind in
+  // held_kinds must have waited at the port at least once.
+  function automatic void close_error_window(string name, bit [2:0] seen_kinds, bit [2:0] held_kinds = 3'b000);
+    longint seen [3];
+    longint held [3];
+    for (int k = 0; k < 3; k++) begin
+      seen[k] = error_rows_of[k] - error_mark[k];
+      held[k] = held_errors_of[k] - held_error_mark[k];
+    end
+    $display("%s: grey 8-bit %0d (%0d held), grey 16-bit %0d (%0d held), zero header %0d (%0d held)",
+             name, seen[0], held[0], seen[1], held[1], seen[2], held[2]);
+    for (int k = 0; k < 3; k++) begin
+      if (seen_kinds[k] && seen[k] == 0) begin
+        fail($sformatf("%s: no %s error row seen", name, error_kind_name[k]));
+      end
+      if (!seen_kinds[k] && seen[k] != 0) begin
+        fail($sformatf("%s: %0d %s error rows seen, none expected", name, seen[k], error_kind_name[k]));
+      end
+      if (held_kinds[k] && held[k] == 0) begin
+        fail($sformatf("%s: no %s error row held at the port", name, error_kind_name[k]));
+      end
+    end
+  endfunction
+
+  // One-row-high block over one whole line of the plane, at the first tile
+  // and row whose line fails. For a header the block is one sample and the
+  // header line must fail while its data line reads good.
+  function automatic block_t failing_block(int index, bit plane, bit wide, bit header);
+    row_t   rows [$];
+    block_t b;
+    int     sample_bytes;
+    bit     found;
+    sample_bytes = (plane ? 2 : 1) * (wide ? 2 : 1);
+    for (int y = 0; y < 8; y++) begin
+      for (int tile = 0; tile < 32; tile++) begin
+        b = make_block(index, plane, wide, tile * 64 / sample_bytes, y, header ? 1 : 64 / sample_bytes, 1);
+        rows.delete();
+        model.expand(block_packet(b), rows);
+        found = 1'b1;
+        foreach (rows[i]) begin
+          if (!rows[i].access || rows[i].error != (header ? rows[i].header : 1'b1)) begin
+            found = 1'b0;
+          end
+        end
+        if (found && rows[0].header == header) begin
+          return b;
+        end
+      end
+    end
+    if (header) begin
+      fail($sformatf("test setup: no failing header line on reference %0d", index));
+    end else begin
+      fail($sformatf("test setup: no failing data line on reference %0d", index));
+    end
+    return b;
+  endfunction
+
+  // Every error path, by plane and sample size, with rows taken at once and
+  // held at the port
+  task automatic case_error_data();
+    block_t narrow_blocks [$];
+    block_t wide_blocks   [$];
+    block_t header_blocks [$];
+    block_t held_blocks   [$];
+
+    // A core reset clears every loaded flag, whatever ran before
+    reset_phase();
+    pulse_reset(1'b1, 1'b0, RESET_MIN_NS);
+    wait_idle(60000);
+
+    open_error_window();
+    for (int variant = 0; variant < 4; variant++) begin
+      send_block(make_block(14, variant[0], variant[1], 8 * variant, 4 * variant, 16, 4));
+    end
+    wait_idle();
+    close_error_window("unloaded reference", 3'b011);
+
+    // Empty way mask, compressed so that a header would be due
+    open_error_window();
+    load_reference(13, make_reference(28'h00900, 640, 360, 1'b0, 1'b1, 4'h0, 40'h00_0090_0000));
+    for (int variant = 0; variant < 4; variant++) begin
+      send_block(make_block(13, variant[0], variant[1], 8 * variant, 4 * variant, 16, 4));
+    end
+    wait_idle();
+    close_error_window("empty way mask", 3'b011);
+
+    // Planes of zero size: chroma of a one-sample luma, no width, no height
+    open_error_window();
+    load_reference(12, make_reference(28'h00A00, 1, 1, 1'b0, 1'b1, 4'hF, 40'h00_00A0_0000));
+    load_reference(11, make_reference(28'h00B00, 0, 40, 1'b0, 1'b0, 4'hF, 40'h0));
+    load_reference(10, make_reference(28'h00C00, 40, 0, 1'b1, 1'b0, 4'hF, 40'h0));
+    for (int variant = 0; variant < 4; variant++) begin
+      send_block(make_block(12, 1'b1, variant[0], 0, 0, 4, 4));
+      send_block(make_block(11, variant[0], variant[1], 0, 0, 4, 4));
+      send_block(make_block(10, variant[0], variant[1], 3, 0, 20, 2));
+    end
+    wait_idle();
+    close_error_window("plane of zero size", 3'b011);
+
+    // Failing lines: data in the error page, headers in the error page with
+    // data outside it, and both
+    load_reference(7, make_reference({ERROR_PAGE, 20'h00020}, 4096, 64, 1'b0, 1'b0, 4'hF, 40'h0));
+    load_reference(8, make_reference(28'h0A000, 4096, 64, 1'b0, 1'b1, 4'hF, {ERROR_PAGE, 32'h0001_0000}));
+    load_reference(9, make_reference({ERROR_PAGE, 20'h00800}, 4096, 64, 1'b1, 1'b1, 4'hF, {ERROR_PAGE, 32'h0002_0000}));
+    wait_idle();
+    for (int plane = 0; plane < 2; plane++) begin
+      narrow_blocks.push_back(failing_block(7, plane[0], 1'b0, 1'b0));
+      wide_blocks.push_back(failing_block(7, plane[0], 1'b1, 1'b0));
+      for (int wide = 0; wide < 2; wide++) begin
+        header_blocks.push_back(failing_block(8, plane[0], wide[0], 1'b1));
+      end
+    end
+
+    // Each block twice, so the second waits on the line of the first
+    open_error_window();
+    foreach (narrow_blocks[i]) begin
+      send_block(narrow_blocks[i]);
+      send_block(narrow_blocks[i]);
+    end
+    wait_idle();
+    close_error_window("read error, 8-bit data rows", 3'b001);
+
+    open_error_window();
+    foreach (wide_blocks[i]) begin
+      send_block(wide_blocks[i]);
+      send_block(wide_blocks[i]);
+    end
+    wait_idle();
+    close_error_window("read error, 16-bit data rows", 3'b010);
+
+    open_error_window();
+    foreach (header_blocks[i]) begin
+      send_block(header_blocks[i]);
+      send_block(header_blocks[i]);
+    end
+    wait_idle();
+    close_error_window("read error, header rows", 3'b100);
+
+    // Header and data lines of one compressed block
+    open_error_window();
+    for (int variant = 0; variant < 4; variant++) begin
+      send_block(make_block(9, variant[0], variant[1], 40 * variant, 2 * variant, 48, 6));
+    end
+    wait_idle();
+    close_error_window("read error, compressed blocks", 3'b111);
+
+    // Held at the port, a second row in the spare entry behind it
+    held_blocks = {make_block(14, 1'b0, 1'b0, 0, 0, 8, 8), make_block(14, 1'b1, 1'b1, 0, 0, 8, 8),
+                   narrow_blocks[0], wide_blocks[1], header_blocks[3]};
+    open_error_window();
+    foreach (held_blocks[i]) begin
+      row_hold = 1'b1;
+      send_block(held_blocks[i]);
+      send_block(held_blocks[i]);
+      wait_cycles(200);
+      row_hold = 1'b0;
+      wait_idle();
+    end
+    close_error_window("error rows held", 3'b111, 3'b111);
+
+    // Random back-pressure over all of them
+    open_error_window();
+    row_ready_percent = 30;
+    for (int pass = 0; pass < 3; pass++) begin
+      foreach (held_blocks[i]) begin
+        send_block(held_blocks[i]);
+      end
+      send_block(make_block(9, pass[0], pass[1], 64 * pass, 3, 64, 4));
+      send_block(make_block(13, 1'b0, pass[0], 0, 0, 8, 8));
+    end
+    wait_idle();
+    row_ready_percent = 100;
+    close_error_window("error rows under random back-pressure", 3'b111, 3'b111);
+  endtask
+
   // Long back-pressure and a full reorder buffer behind a slow slave
   task automatic case_back_pressure();
     load_reference(9, make_reference(28'h05000, 1920, 1080, 1'b0, 1'b0, 4'hF, 40'h0));
@@ -1786,6 +1999,14 @@
     case_geometry();
     phase("read errors");
     case_read_errors();
+    phase("error row data of every error path");
+    case_error_data();
+  endtask
+
+  task automatic test_error_data();
+    directed_slave();
+    phase("error row data of every error path");
+    case_error_data();
   endtask
 
   task automatic test_table_order();
@@ -2213,6 +2434,7 @@
       "workload":          test_workload();
       "random":            test_random($test$plusargs("slow") ? 500 : 1200);
       "clamp_edges":       test_clamp_edges();
+      "error_data":        test_error_data();
       "table_order":       test_table_order();
       "miss_then_hit":     test_miss_then_hit();
       "held_lookup":       test_held_lookup();
diff -ruN a/scripts/fourstate_reset.sv b/scripts/fourstate_reset.sv
--- a/scripts/fourstate_reset.sv
+++ b/scripts/fourstate_reset.sv
@@ -245,8 +245,8 @@
       fail($sformatf("block request not accepted within %0d cycles", ACCEPT_TIMEOUT));
     end else if (rows != 1) begin
       fail($sformatf("%0d rows returned for the block, expected 1", rows));
-    end else if (row_error !== 1'b1 || row_last !== 1'b1 || row_header !== 1'b0 || row_data !== '0) begin
-      fail($sformatf("row error %b last %b header %b data %h, expected an error row",
+    end else if (row_error !== 1'b1 || row_last !== 1'b1 || row_header !== 1'b0 || row_data !== {16{8'h80}}) begin
+      fail($sformatf("row error %b last %b header %b data %h, expected an 8-bit grey error row",
                      row_error, row_last, row_header, row_data));
     end
     if (reads != 0) begin
