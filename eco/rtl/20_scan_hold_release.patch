A spill scan held its best bucket from D0 for the whole scan, so the drain idled whenever that bucket was the only one with records, also in episodes whose lane reached the high-water mark before the choice and so moved nothing.
The hold now starts at the settle cycle, which still keeps D0 off the bucket in the choice cycle, and a batch that D0 picked during the scan and that is still open at the choice makes the scan restart, as any busy bucket does.

--- a/rtl/drain_scheduler.sv
+++ b/rtl/drain_scheduler.sv
@@ -230,10 +230,13 @@
         end
     end
 
+    // Hold the best bucket from the settle cycle to the choice, and not through the
+    // scan, because a hold through the scan idles the drain whenever that bucket is the
+    // only one with records.
     always_comb begin
         for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
             blocked_next[bucket] = 1'b0;
-            if ((spill_state == SPILL_SCAN || spill_state == SPILL_SETTLE || spill_state == SPILL_CHOOSE)
+            if ((spill_state == SPILL_SETTLE || spill_state == SPILL_CHOOSE)
                 && best_valid && best_bucket == BUCKET_BITS'(bucket)) begin
                 blocked_next[bucket] = 1'b1;
             end
