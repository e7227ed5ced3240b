# ============================================================================
# lane_partition_tb.patch : bench run for the write forward
# ============================================================================

--- a/tb/lane_partition_tb.sv
+++ b/tb/lane_partition_tb.sv
@@ -21,8 +21,10 @@
 
   // A read at the pins in cycle t + d returns the data of the pass whose odd
   // beat was at the pins in cycle t when d is at least NEW_DATA_DELAY, and the
-  // older contents otherwise.
-  localparam int NEW_DATA_DELAY  = 2;
+  // older contents otherwise. The late change forwards the pass from the input
+  // register and the write queue head, so only a read in the cycle of its even
+  // beat or earlier misses it.
+  localparam int NEW_DATA_DELAY  = -1;
 
   // A read command at the pins in cycle c can be loaded into the output
   // register in cycle c + 3 and shows its first beat in cycle c + 4.
@@ -996,6 +998,71 @@
     settle();
   endtask
 
+  task automatic plan_warp_pass(input int slot, input int pair, input logic [POSITIONS-1:0] written);
+    plan_pass  = 1'b1;
+    plan_pair  = pair;
+    plan_valid = written;
+    for (int k = 0; k < POSITIONS; k++) begin
+      plan_sel[k]  = pick(0, NUM_LANES - 1);
+      plan_slot[k] = slot;
+    end
+  endtask
+
+  // Refill reads that start in the cycle of a completing warp's last odd beat,
+  // one cycle and two cycles after it. Four-pair warps are read in refill
+  // order, and also with each pair read in step behind its own pass. In every
+  // other round the previous warp's refill runs up to the new one, so that its
+  // reads hold the new writes at the SRAM, and in every third round the warp
+  // leaves some positions unwritten.
+  task automatic run_late_forward();
+    int                   slot;
+    int                   other;
+    int                   pairs;
+    int                   last_odd;
+    int                   first_read;
+    logic                 lockstep;
+    logic                 stream;
+    logic [POSITIONS-1:0] written;
+    fill_and_read(0, NUM_SLOTS - 1);
+    random_on = 1'b0;
+    for (int round = 0; round < 12; round++) begin
+      for (int d = 0; d <= 2; d++) begin
+        for (int shape = 0; shape < 3; shape++) begin
+          pairs      = shape == 0 ? 1 : PAIRS;
+          lockstep   = shape == 2;
+          stream     = round % 2 == 1;
+          slot       = pick(0, NUM_SLOTS - 1);
+          other      = (slot + pick(1, NUM_SLOTS - 1)) % NUM_SLOTS;
+          written    = round % 3 == 2 ? POSITIONS'(random_word()) | POSITIONS'(1) : '1;
+          last_odd   = 2 * pairs - 1;
+          first_read = lockstep ? 1 + d : last_odd + d;
+
+          // Pass p has its even beat at offset 2p and its odd beat at 2p + 1
+          for (int offset = -8; offset <= last_odd + d + 2 * pairs; offset++) begin
+            if (offset >= 0 && offset < 2 * pairs && offset % 2 == 0) begin
+              plan_warp_pass(slot, offset / 2, written);
+            end
+            if (offset >= first_read && (offset - first_read) % 2 == 0 && (offset - first_read) / 2 < pairs) begin
+              plan_read_of(slot, (offset - first_read) / 2);
+            end else if (stream && offset < first_read && (first_read - offset) % 2 == 0) begin
+              plan_read_of(other, pick(0, PAIRS - 1));
+            end
+            tick();
+          end
+
+          // The forwarded words must also have reached the SRAM
+          run_cycles(2);
+          for (int pair = 0; pair < pairs; pair++) begin
+            plan_read_of(slot, pair);
+            tick();
+            tick();
+          end
+          settle();
+        end
+      end
+    end
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1093,6 +1160,8 @@
       run_reset();
     end else if (test_name == "sweep") begin
       run_sweep();
+    end else if (test_name == "late_forward") begin
+      run_late_forward();
     end else begin
       fail({"unknown run ", test_name});
     end
