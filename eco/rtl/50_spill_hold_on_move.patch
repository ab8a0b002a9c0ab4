A spill episode held its best bucket from D0 in the settle and choice cycles, and through measuring and sizing, also when it then moved nothing: when D0 had drained the bucket's whole pages during the scan, or when the choice ended the episode because the bucket was busy or the lane had recovered. The drain idled in those cycles whenever that bucket was the only one with queued records.
The settle cycle now probes the best bucket again, so the choice goes on only with a whole page left in the triggering lane. The hold starts in the cycle after the choice and only if D0 did not pick the bucket in the choice cycle, and a take cycle on the last free state code leaves a bucket that D0 picked then, with best_valid kept for it. The choice judges the bucket busy from registers (the probe's busy bit of the cycle before, or a pick queue entry). Every hold therefore belongs to an episode that moves records, which an assertion at sizing checks.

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
+        SPILL_TAKE
     } spill_state_t;
 
     // Configuration copies in the core domain. A spill starts at the page reserve at
@@ -115,6 +116,7 @@
     logic [3:0]             spill_lanes;
     logic                   spill_fire;
     logic                   best_valid;
+    logic                   spill_hold;
     logic [BUCKET_BITS-1:0] best_bucket;
 
     // Pick queue, entry 0 is the batch in D1
@@ -230,14 +232,13 @@
         end
     end
 
-    // Hold the best bucket from the settle cycle to the choice, and not through the
-    // scan, because a hold through the scan idles the drain whenever that bucket is the
-    // only one with records.
+    // Hold the chosen bucket from the cycle after the choice, and only if D0 does not
+    // pick it in the choice cycle, so that every hold belongs to an episode that moves
+    // records. The take cycle then leaves a bucket that D0 picked.
     always_comb begin
         for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
             blocked_next[bucket] = 1'b0;
-            if ((spill_state == SPILL_SETTLE || spill_state == SPILL_CHOOSE)
-                && best_valid && best_bucket == BUCKET_BITS'(bucket)) begin
+            if (spill_hold && best_bucket == BUCKET_BITS'(bucket) && !picked[bucket]) begin
                 blocked_next[bucket] = 1'b1;
             end
             if ((spill_state == SPILL_MEASURE || spill_state == SPILL_SIZE || spill_state == SPILL_ACTIVE)
@@ -923,7 +924,14 @@
 
     // Twice the whole pages: a list keeps its last full page while its tail page is empty
     assign scan_size = 9'(probe_available) + 9'(probe_head_offset) + 9'(probe_tail_offset) - 9'd2;
-    assign best_busy = (best_bucket < NUM_BUCKETS) & bucket_busy[best_bucket];
+    // Judge the best bucket busy from registers: busy as the probe saw it a cycle
+    // before, or queued since. The selector points at the best bucket from the settle
+    // cycle on, and every batch passes the pick queue, so this covers bucket_busy.
+    logic best_queued;
+
+    assign best_queued = (queue_valid[0] & (queue_bucket[0] == best_bucket))
+        | (queue_valid[1] & (queue_bucket[1] == best_bucket));
+    assign best_busy = probe_busy | best_queued;
     assign scan_usable = probe_valid & ~probe_busy & ~scan_size[8] & (scan_size[7:1] != 7'd0)
         & (~best_valid | (scan_size > best_size));
 
@@ -934,6 +942,16 @@
     assign scan_free = free_pages[8*scan_lane +: 8];
     assign lane_recovered = scan_free >= high_mark;
 
+    // The settle cycle probes the best bucket again, so the choice sees whether D0
+    // has meanwhile taken its whole pages
+    logic best_whole;
+    logic best_usable;
+
+    assign best_whole = ~scan_size[8] & (scan_size[7:1] != 7'd0);
+    assign best_usable = best_valid & ~best_busy & best_whole;
+    assign spill_hold = (((spill_state == SPILL_CHOOSE) & ~lane_recovered) | (spill_state == SPILL_TAKE))
+        & best_usable;
+
     // Sizing values of the chosen bucket
     logic [3:0][8:0] size_total;
     logic [3:0]      size_head_offset;
@@ -988,22 +1006,25 @@
                     if (probe_valid && probe_index == BUCKET_BITS'(NUM_BUCKETS - 1)) begin
                         spill_state <= SPILL_SETTLE;
                         probe_valid <= 1'b0;
+                        if (!scan_usable) begin
+                            scan_index <= best_bucket;
+                        end
                     end
                 end
                 SPILL_SETTLE: begin
                     spill_state <= SPILL_CHOOSE;
                 end
-                // Choose once the best bucket is blocked, so that D0 has stopped picking it.
                 // End here if the drain has meanwhile brought the lane up to the high mark,
-                // because measuring a bucket that moves nothing would keep D0 off it.
+                // and scan again if D0 has taken the best bucket's whole pages
                 SPILL_CHOOSE: begin
                     scan_index <= '0;
                     best_valid <= 1'b0;
-                    if (best_valid && !best_busy) begin
+                    if (best_usable) begin
                         if (lane_recovered) begin
                             spill_state <= SPILL_IDLE;
                         end else begin
-                            spill_state <= SPILL_MEASURE;
+                            spill_state <= SPILL_TAKE;
+                            best_valid <= 1'b1;
                             spill_bucket <= best_bucket;
                             scan_index <= best_bucket;
                             scan_lane <= 2'd0;
@@ -1016,6 +1037,10 @@
                         spill_state <= SPILL_IDLE;
                     end
                 end
+                // Leave the bucket if D0 picked it in the choice cycle
+                SPILL_TAKE: begin
+                    spill_state <= best_usable ? SPILL_MEASURE : SPILL_IDLE;
+                end
                 // Measure one lane a cycle through the scan selector
                 SPILL_MEASURE: begin
                     probe_valid <= 1'b1;
@@ -1046,9 +1071,6 @@
                         spill_state <= SPILL_IDLE;
                     end
                 end
-                default: begin
-                    spill_state <= SPILL_IDLE;
-                end
             endcase
         end
     end
@@ -1124,6 +1146,8 @@
                 else $error("drain_scheduler: bucket %0d freed with records available", free_bucket);
             assert (!(spill_fire && spill_state != SPILL_ACTIVE))
                 else $error("drain_scheduler: spill beat outside an episode");
+            assert (!(spill_state == SPILL_SIZE && size_records == '0))
+                else $error("drain_scheduler: episode held bucket %0d and moves no record", spill_bucket);
             assert (sample_reserved <= 3'd3 && !(sample_land && (sample_full & sample_write) != '0))
                 else $error("drain_scheduler: sample beat lands on a full entry");
             assert (!(spill_land && (spill_full & spill_write) != '0))
