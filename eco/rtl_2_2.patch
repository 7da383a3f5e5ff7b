--- a/rtl/top/rfa_rob.sv
+++ b/rtl/top/rfa_rob.sv
@@ -39,6 +39,7 @@
   logic [POINTER_WIDTH-1:0] write_gray_synced;
   logic [1:0]               write_beat;
   logic                     write_failed;
+  logic                     fourth_beat;
   logic [ROB_LINES-1:0]     line_errors;
 
   logic [POINTER_WIDTH-1:0] read_binary;
@@ -81,13 +82,19 @@
 
   assign write_next = write_binary + 1'b1;
 
+  // Every read asks for four beats, and the line ends on axi_rlast whatever
+  // its length. A line fails on an error response in any beat, on a fourth
+  // beat without axi_rlast (a long burst, marked here and kept until its
+  // last beat) and on axi_rlast before the fourth beat (a short burst).
+  assign fourth_beat = write_beat == 2'd3;
+
   always_ff @(posedge fabric_clk) begin
     if (fabric_clear) begin
       write_beat   <= 2'd0;
       write_failed <= 1'b0;
     end else if (beat_valid) begin
       write_beat   <= beat_last ? 2'd0 : write_beat + 1'b1;
-      write_failed <= !beat_last && (write_failed || beat_error);
+      write_failed <= !beat_last && (write_failed || beat_error || fourth_beat);
     end
   end
 
@@ -105,7 +112,7 @@
   // write pointer covers its line.
   always_ff @(posedge fabric_clk) begin
     if (beat_valid && beat_last) begin
-      line_errors[write_binary[INDEX_WIDTH-1:0]] <= write_failed || beat_error;
+      line_errors[write_binary[INDEX_WIDTH-1:0]] <= write_failed || beat_error || !fourth_beat;
     end
   end
 
