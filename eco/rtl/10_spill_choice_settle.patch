Wait one cycle between the end of the spill scan and the choice, on a free state code,
so that the block of the last bucket scanned acts before D0 can pick it in the choice cycle.

--- a/rtl/drain_scheduler.sv
+++ b/rtl/drain_scheduler.sv
@@ -80,7 +80,9 @@
         SPILL_CHOOSE,
         SPILL_MEASURE,
         SPILL_SIZE,
-        SPILL_ACTIVE
+        SPILL_ACTIVE,
+        // Last, on a code that release 2.1 left free, so that the other codes stay
+        SPILL_SETTLE
     } spill_state_t;
 
     // Configuration copies in the core domain. A spill starts at the page reserve at
@@ -218,6 +220,8 @@
 
     // Register the block, so it follows the spill state a cycle late. A bucket that D0
     // picks in the cycle it becomes the best is busy at the choice, and the scan restarts.
+    // The last bucket scanned becomes the best as the scan ends, so the settle cycle lets
+    // its block act before the choice.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             blocked <= '0;
@@ -229,7 +233,7 @@
     always_comb begin
         for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
             blocked_next[bucket] = 1'b0;
-            if ((spill_state == SPILL_SCAN || spill_state == SPILL_CHOOSE)
+            if ((spill_state == SPILL_SCAN || spill_state == SPILL_SETTLE || spill_state == SPILL_CHOOSE)
                 && best_valid && best_bucket == BUCKET_BITS'(bucket)) begin
                 blocked_next[bucket] = 1'b1;
             end
@@ -979,11 +983,14 @@
                         scan_index <= scan_index + BUCKET_BITS'(1);
                     end
                     if (probe_valid && probe_index == BUCKET_BITS'(NUM_BUCKETS - 1)) begin
-                        spill_state <= SPILL_CHOOSE;
+                        spill_state <= SPILL_SETTLE;
                         probe_valid <= 1'b0;
                     end
                 end
-                // Choose a cycle after the scan, so that D0 has stopped picking the bucket.
+                SPILL_SETTLE: begin
+                    spill_state <= SPILL_CHOOSE;
+                end
+                // Choose once the best bucket is blocked, so that D0 has stopped picking it.
                 // End here if the drain has meanwhile brought the lane up to the high mark,
                 // because measuring a bucket that moves nothing would keep D0 off it.
                 SPILL_CHOOSE: begin
