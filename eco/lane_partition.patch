# ============================================================================
# lane_partition.patch : write forward into the read buffer
# ============================================================================

--- a/rtl/partition/lane_partition.sv
+++ b/rtl/partition/lane_partition.sv
@@ -59,9 +59,13 @@
     end
   end
 
+  // The read address holds between commands, so that it is still there for
+  // the write forward when the SRAM data reaches the read buffer.
   always_ff @(posedge clk) begin
-    read_slot_q <= read_slot;
-    read_pair_q <= read_pair;
+    if (read_valid) begin
+      read_slot_q <= read_slot;
+      read_pair_q <= read_pair;
+    end
   end
 
   // Spill beat bank
--- a/rtl/partition/lane_position.sv
+++ b/rtl/partition/lane_position.sv
@@ -35,6 +35,10 @@
   logic                           sram_enable;
   logic [SLOT_BITS+PAIR_BITS-1:0] sram_address;
   logic [RECORD_WORD-1:0]         sram_read_data;
+  logic                           forward_push;
+  logic                           forward_head;
+  logic [RECORD_WORD-1:0]         forward_word;
+  logic [RECORD_WORD-1:0]         buffer_data;
 
   // Crossbar select and register
   assign lane_select = spill_data[spill_sel*LANE_BITS +: LANE_BITS];
@@ -83,6 +87,16 @@
     .read_data  (sram_read_data)
   );
 
+  // Write forward
+  // The read buffer loads one cycle after the SRAM read. A pass whose odd
+  // beat is in the input register then, or whose word still waits at the
+  // queue head, is newer than the SRAM word and replaces it. The pass and
+  // read rules leave the second queue entry empty.
+  assign forward_push = queue_push && spill_address == read_address;
+  assign forward_head = head_valid && head_address == read_address;
+  assign forward_word = forward_push ? push_word : head_data;
+  assign buffer_data  = forward_push || forward_head ? forward_word : sram_read_data;
+
   // Read buffer and output register
   lane_read_buffer u_read_buffer (
     .clk          (clk),
@@ -92,7 +106,7 @@
     .read_entry   (buffer_read_entry),
     .output_load  (output_load),
     .output_half  (output_half),
-    .sram_data    (sram_read_data),
+    .sram_data    (buffer_data),
     .refill_data  (refill_data)
   );
 
