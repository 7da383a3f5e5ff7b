diff -ruN a/rtl/top/rfa_order_fifo.sv b/rtl/top/rfa_order_fifo.sv
--- a/rtl/top/rfa_order_fifo.sv
+++ b/rtl/top/rfa_order_fifo.sv
@@ -1,19 +1,19 @@
 // ============================================================================
-// rfa_order_fifo.sv : source, last and header of every row in flight
+// rfa_order_fifo.sv : source, kind and sample size of every row in flight
 // ============================================================================
 
 module rfa_order_fifo (
   input  logic       core_clk,
   input  logic       core_rst_n,
   input  logic       order_push,
-  input  logic [3:0] order_entry,
+  input  logic [4:0] order_entry,
   input  logic       order_pop,
   output logic [6:0] order_count,
-  output logic [3:0] order_head,
-  output logic [3:0] order_next
+  output logic [4:0] order_head,
+  output logic [4:0] order_next
 );
 
-  logic [3:0] entries [64];
+  logic [4:0] entries [64];
   logic [5:0] write_pointer;
   logic [5:0] next_pointer;
 
diff -ruN a/rtl/top/rfa_row_merge.sv b/rtl/top/rfa_row_merge.sv
--- a/rtl/top/rfa_row_merge.sv
+++ b/rtl/top/rfa_row_merge.sv
@@ -7,8 +7,8 @@
   input  logic             core_rst_n,
   input  logic             pu_row_ready,
   input  logic [6:0]       order_count,
-  input  logic [3:0]       order_head,
-  input  logic [3:0]       order_next,
+  input  logic [4:0]       order_head,
+  input  logic [4:0]       order_next,
   input  logic [3:0]       slice_row_valid,
   input  logic [3:0][127:0] slice_row_data,
   input  logic [3:0]       slice_row_error,
@@ -29,7 +29,7 @@
   // arrives a cycle. The error source is the top's own error row.
   logic         error_ready;
   logic         arrive;
-  logic [127:0] arrive_data;
+  (* keep *) logic [127:0] arrive_data;
   logic         arrive_last;
   logic         arrive_header;
   logic         arrive_error;
@@ -51,6 +51,23 @@
   assign arrive_last   = arrive & (order_head[1:0] != 2'd0) & (order_head[1:0] != 2'd2);
   assign arrive_header = arrive & (order_head[1:0] == 2'd2);
 
+  // An error row that is a data row carries mid-grey samples: 0x80 in
+  // every byte of an 8-bit block, 0x0200 in every little-endian sample of
+  // a 16-bit block. A header error row keeps zero data. The slices return
+  // their error rows with zero data, and the top's own error row finds no
+  // slice ready, so the pattern is ORed onto the arriving data. Both nets
+  // are kept, so that the ECO on the layout of release 1.2 puts the OR
+  // gates on the nets of that layout.
+  logic               arrive_grey;
+  logic               grey_narrow;
+  logic               grey_wide;
+  (* keep *) logic [127:0] arrive_fill;
+
+  assign arrive_grey = arrive_error & ~arrive_header;
+  assign grey_narrow = arrive_grey & ~order_head[4];
+  assign grey_wide   = arrive_grey & order_head[4];
+  assign arrive_fill = arrive_data | {8{6'd0, grey_wide, 1'b0, grey_narrow, 7'd0}} | {16{grey_narrow, 7'd0}};
+
   // ==========================================================================
   // Row port register and spare entry
   // ==========================================================================
@@ -86,7 +103,7 @@
       pu_row_header <= spare_header;
       pu_row_error  <= spare_error;
     end else if (port_load) begin
-      pu_row_data   <= arrive_data;
+      pu_row_data   <= arrive_fill;
       pu_row_last   <= arrive_last;
       pu_row_header <= arrive_header;
       pu_row_error  <= arrive_error;
@@ -95,7 +112,7 @@
 
   always_ff @(posedge core_clk) begin
     if (arrive & (spare_valid | ~port_load)) begin
-      spare_data   <= arrive_data;
+      spare_data   <= arrive_fill;
       spare_last   <= arrive_last;
       spare_header <= arrive_header;
       spare_error  <= arrive_error;
@@ -108,7 +125,7 @@
 
   // A row may be offered only if both entries could hold it with the port
   // stalled from here on.
-  logic [3:0] next_entry;
+  logic [4:0] next_entry;
   logic       next_exists;
 
   assign held_next   = {1'b0, pu_row_valid} + {1'b0, spare_valid} + {1'b0, arrive} - {1'b0, port_take};
diff -ruN a/rtl/top/rfa_split.sv b/rtl/top/rfa_split.sv
--- a/rtl/top/rfa_split.sv
+++ b/rtl/top/rfa_split.sv
@@ -6,6 +6,8 @@
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        go,
+  input  logic        req_wide,
+  input  logic        block_take,
   input  logic        block_valid,
   input  logic        block_error,
   input  logic        block_compressed,
@@ -37,6 +39,7 @@
   output logic [14:0] row_tile_high,
   output logic        row_tall,
   output logic        row_plane,
+  output logic        row_wide,
   output logic [27:0] row_base,
   output logic [35:0] row_header_base,
   output logic [3:0]  row_offset,
@@ -59,6 +62,20 @@
   assign product_high = 15'(block_tile_row * block_tiles_per_row[9:5]);
 
   // ==========================================================================
+  // Sample size
+  // ==========================================================================
+
+  // Taken with the clamp's block register. The request register has then
+  // held the same block for a cycle, so req_wide is the block's.
+  logic block_wide;
+
+  always_ff @(posedge core_clk) begin
+    if (block_take) begin
+      block_wide <= req_wide;
+    end
+  end
+
+  // ==========================================================================
   // Walk state
   // ==========================================================================
 
@@ -170,6 +187,7 @@
       compressed    <= block_compressed;
       row_tall      <= block_tall;
       row_plane     <= block_plane;
+      row_wide      <= block_wide;
       row_base      <= block_base;
       row_offset    <= block_offset;
       row_way_mask  <= block_way_mask;
diff -ruN a/rtl/top/rfa_steer.sv b/rtl/top/rfa_steer.sv
--- a/rtl/top/rfa_steer.sv
+++ b/rtl/top/rfa_steer.sv
@@ -16,6 +16,7 @@
   input  logic        address_header,
   input  logic        address_last,
   input  logic        address_error,
+  input  logic        address_wide,
   input  logic        req_invalidate,
   input  logic [3:0]  req_way_mask,
   input  logic        block_valid,
@@ -24,7 +25,7 @@
   output logic        go,
   output logic        invalidate_take,
   output logic        order_push,
-  output logic [3:0]  order_entry,
+  output logic [4:0]  order_entry,
   output logic [3:0]  slice_req_valid,
   output logic        slice_req_kind,
   output logic [31:0] slice_req_line,
@@ -37,7 +38,8 @@
   // Order record
   // ==========================================================================
 
-  // Entry codes: 0 data row, 1 last data row, 2 header row, 3 error row
+  // Entry codes: 0 data row, 1 last data row, 2 header row, 3 error row.
+  // The entry's top bit is the sample size of the row's block.
   logic [1:0] code;
 
   always_comb begin
@@ -53,7 +55,7 @@
   end
 
   assign order_push  = go & address_valid;
-  assign order_entry = {address_slice, code};
+  assign order_entry = {address_wide, address_slice, code};
 
   // ==========================================================================
   // Request register and skid entry
diff -ruN a/rtl/top/rfa_translate.sv b/rtl/top/rfa_translate.sv
--- a/rtl/top/rfa_translate.sv
+++ b/rtl/top/rfa_translate.sv
@@ -17,6 +17,7 @@
   input  logic [14:0] row_tile_high,
   input  logic        row_tall,
   input  logic        row_plane,
+  input  logic        row_wide,
   input  logic [27:0] row_base,
   input  logic [35:0] row_header_base,
   input  logic [3:0]  row_offset,
@@ -29,7 +30,8 @@
   output logic [3:0]  address_way_mask,
   output logic        address_header,
   output logic        address_last,
-  output logic        address_error
+  output logic        address_error,
+  output logic        address_wide
 );
 
   // ==========================================================================
@@ -106,6 +108,7 @@
       address_header   <= row_header;
       address_last     <= row_last;
       address_error    <= row_error;
+      address_wide     <= row_wide;
       address_way_mask <= row_way_mask;
       if (row_header) begin
         address_offset <= 4'd0;
diff -ruN a/rtl/top/uyuni_rfa.sv b/rtl/top/uyuni_rfa.sv
--- a/rtl/top/uyuni_rfa.sv
+++ b/rtl/top/uyuni_rfa.sv
@@ -142,6 +142,7 @@
   logic [14:0]                  row_tile_high;
   logic                         row_tall;
   logic                         row_plane;
+  logic                         row_wide;
   logic [27:0]                  row_base;
   logic [35:0]                  row_header_base;
   logic [3:0]                   row_offset;
@@ -157,17 +158,18 @@
   logic                         address_header;
   logic                         address_last;
   logic                         address_error;
+  logic                         address_wide;
 
   // Steer
   logic                         go;
   logic                         invalidate_take;
   logic                         order_push;
-  logic [3:0]                   order_entry;
+  logic [4:0]                   order_entry;
 
   // Order FIFO
   logic [6:0]                   order_count;
-  logic [3:0]                   order_head;
-  logic [3:0]                   order_next;
+  logic [4:0]                   order_head;
+  logic [4:0]                   order_next;
 
   // Row merge
   logic                         order_pop;
@@ -330,6 +332,8 @@
     .block_compressed    (block_compressed),
     .block_tall          (block_tall),
     .block_plane         (block_plane),
+    .req_wide           (req_wide),
+    .block_take         (block_take),
     .block_way_mask      (block_way_mask),
     .block_base          (block_base),
     .block_tiles_per_row (block_tiles_per_row),
@@ -356,6 +360,7 @@
     .row_tile_high       (row_tile_high),
     .row_tall            (row_tall),
     .row_plane           (row_plane),
+    .row_wide            (row_wide),
     .row_base            (row_base),
     .row_header_base     (row_header_base),
     .row_offset          (row_offset),
@@ -377,6 +382,7 @@
     .row_tile_high    (row_tile_high),
     .row_tall         (row_tall),
     .row_plane        (row_plane),
+    .row_wide         (row_wide),
     .row_base         (row_base),
     .row_header_base  (row_header_base),
     .row_offset       (row_offset),
@@ -389,7 +395,8 @@
     .address_way_mask (address_way_mask),
     .address_header   (address_header),
     .address_last     (address_last),
-    .address_error    (address_error)
+    .address_error    (address_error),
+    .address_wide     (address_wide)
   );
 
   rfa_steer u_steer (
@@ -406,6 +413,7 @@
     .address_header     (address_header),
     .address_last       (address_last),
     .address_error      (address_error),
+    .address_wide       (address_wide),
     .req_invalidate     (req_invalidate),
     .req_way_mask       (req_way_mask),
     .block_valid        (block_valid),
