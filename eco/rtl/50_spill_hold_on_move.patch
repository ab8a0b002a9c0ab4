A spill episode held its best bucket from D0 in the settle and choice cycles, and through measuring and sizing, also when it then moved nothing: when D0 had drained the bucket's whole pages during the scan, or when the choice ended the episode because the bucket was busy or the lane had recovered. The drain idled in those cycles whenever that bucket was the only one with queued records.
The settle cycle now probes the best bucket again, and a check cycle (on the last free state code) decides whether the episode goes on: the bucket valid, not busy, with a whole page left in the triggering lane, and the lane still below the high mark. Only then is the bucket held, from the choice cycle on, and not if D0 picks it in the check cycle, which leaves it busy at the choice. The choice then always goes on to measuring, so every hold belongs to an episode that moves records, and D0 never picks the bucket in the cycle the spill chooses it. Assertions check both.

--- a/rtl/drain_scheduler.sv
+++ b/rtl/drain_scheduler.sv
@@ -81,8 +81,9 @@
         SPILL_MEASURE,
         SPILL_SIZE,
         SPILL_ACTIVE,
-        // Last, on a code that release 2.1 left free, so that the other codes stay
-        SPILL_SETTLE
+        // Last, on codes that release 2.1 left free, so that the other codes stay
+        SPILL_SETTLE,
+        SPILL_CHECK
     } spill_state_t;
 
     // Configuration copies in the core domain. A spill starts at the page reserve at
@@ -115,6 +116,7 @@
     logic [3:0]             spill_lanes;
     logic                   spill_fire;
     logic                   best_valid;
+    logic                   spill_go;
     logic [BUCKET_BITS-1:0] best_bucket;
 
     // Pick queue, entry 0 is the batch in D1
@@ -218,10 +220,9 @@
     logic [1:0]             queue_count;
     logic                   pick_allowed;
 
-    // Register the block, so it follows the spill state a cycle late. A bucket that D0
-    // picks in the cycle it becomes the best is busy at the choice, and the scan restarts.
-    // The last bucket scanned becomes the best as the scan ends, so the settle cycle lets
-    // its block act before the choice.
+    // Register the block, so it follows the spill state a cycle late. The check cycle
+    // sets it for the choice, so D0 never picks the bucket in the cycle the spill
+    // chooses it.
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             blocked <= '0;
@@ -230,14 +231,16 @@
         end
     end
 
-    // Hold the best bucket from the settle cycle to the choice, and not through the
-    // scan, because a hold through the scan idles the drain whenever that bucket is the
-    // only one with records.
+    // Hold the best bucket only for an episode that goes on, from the choice cycle.
+    // A bucket that D0 picks in the check cycle is not held and is busy at the choice.
     always_comb begin
         for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
             blocked_next[bucket] = 1'b0;
-            if ((spill_state == SPILL_SETTLE || spill_state == SPILL_CHOOSE)
-                && best_valid && best_bucket == BUCKET_BITS'(bucket)) begin
+            if (spill_state == SPILL_CHECK && spill_go && best_bucket == BUCKET_BITS'(bucket)
+                && !picked[bucket]) begin
+                blocked_next[bucket] = 1'b1;
+            end
+            if (spill_state == SPILL_CHOOSE && blocked[bucket]) begin
                 blocked_next[bucket] = 1'b1;
             end
             if ((spill_state == SPILL_MEASURE || spill_state == SPILL_SIZE || spill_state == SPILL_ACTIVE)
@@ -927,13 +930,20 @@
     assign scan_usable = probe_valid & ~probe_busy & ~scan_size[8] & (scan_size[7:1] != 7'd0)
         & (~best_valid | (scan_size > best_size));
 
-    // Free pages of the triggering lane at the choice
+    // Free pages of the triggering lane at the check
     logic [7:0] scan_free;
     logic       lane_recovered;
 
     assign scan_free = free_pages[8*scan_lane +: 8];
     assign lane_recovered = scan_free >= high_mark;
 
+    // The settle cycle probes the best bucket again, so the check sees whether D0
+    // has meanwhile taken its whole pages
+    logic best_whole;
+
+    assign best_whole = ~scan_size[8] & (scan_size[7:1] != 7'd0);
+    assign spill_go = best_valid & ~best_busy & best_whole & ~lane_recovered;
+
     // Sizing values of the chosen bucket
     logic [3:0][8:0] size_total;
     logic [3:0]      size_head_offset;
@@ -988,27 +998,30 @@
                     if (probe_valid && probe_index == BUCKET_BITS'(NUM_BUCKETS - 1)) begin
                         spill_state <= SPILL_SETTLE;
                         probe_valid <= 1'b0;
+                        if (!scan_usable) begin
+                            scan_index <= best_bucket;
+                        end
                     end
                 end
                 SPILL_SETTLE: begin
+                    spill_state <= SPILL_CHECK;
+                end
+                // Go on only with a whole page left in the lane and the lane still short,
+                // because holding a bucket that moves nothing would keep D0 off it
+                SPILL_CHECK: begin
                     spill_state <= SPILL_CHOOSE;
+                    best_valid <= spill_go;
+                    need_pages <= high_mark - scan_free;
                 end
-                // Choose once the best bucket is blocked, so that D0 has stopped picking it.
-                // End here if the drain has meanwhile brought the lane up to the high mark,
-                // because measuring a bucket that moves nothing would keep D0 off it.
+                // The bucket is held unless D0 picked it in the check cycle, and then busy
                 SPILL_CHOOSE: begin
                     scan_index <= '0;
                     best_valid <= 1'b0;
                     if (best_valid && !best_busy) begin
-                        if (lane_recovered) begin
-                            spill_state <= SPILL_IDLE;
-                        end else begin
-                            spill_state <= SPILL_MEASURE;
-                            spill_bucket <= best_bucket;
-                            scan_index <= best_bucket;
-                            scan_lane <= 2'd0;
-                            need_pages <= high_mark - scan_free;
-                        end
+                        spill_state <= SPILL_MEASURE;
+                        spill_bucket <= best_bucket;
+                        scan_index <= best_bucket;
+                        scan_lane <= 2'd0;
                     end else if (|low_lanes) begin
                         spill_state <= SPILL_SCAN;
                         scan_lane <= low_lane;
@@ -1046,9 +1059,6 @@
                         spill_state <= SPILL_IDLE;
                     end
                 end
-                default: begin
-                    spill_state <= SPILL_IDLE;
-                end
             endcase
         end
     end
@@ -1124,6 +1134,10 @@
                 else $error("drain_scheduler: bucket %0d freed with records available", free_bucket);
             assert (!(spill_fire && spill_state != SPILL_ACTIVE))
                 else $error("drain_scheduler: spill beat outside an episode");
+            assert (!(spill_state == SPILL_SIZE && size_records == '0))
+                else $error("drain_scheduler: episode held bucket %0d and moves no record", spill_bucket);
+            assert (!(spill_state == SPILL_CHOOSE && (|blocked) != (best_valid && !best_busy)))
+                else $error("drain_scheduler: choice and hold of bucket %0d disagree", best_bucket);
             assert (sample_reserved <= 3'd3 && !(sample_land && (sample_full & sample_write) != '0))
                 else $error("drain_scheduler: sample beat lands on a full entry");
             assert (!(spill_land && (spill_full & spill_write) != '0))
