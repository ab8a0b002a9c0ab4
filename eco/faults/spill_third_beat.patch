A deliberate test bug: the spill reads a third beat while two are still
reserved, so spill beats can leave in three cycles in a row, against the
interface rule of at most two beats in three cycles.
--- a/rtl/drain_scheduler.sv
+++ b/rtl/drain_scheduler.sv
@@ -501,7 +501,7 @@
         end
     end
 
-    assign spill_wants = (spill_state == SPILL_ACTIVE) & (|spill_lanes) & (spill_reserved < 2'd2);
+    assign spill_wants = (spill_state == SPILL_ACTIVE) & (|spill_lanes) & (spill_reserved < 2'd3);
     assign drain_wants = queue_valid[0] & (sample_reserved < 3'd3);
     assign read_valid = spill_wants | drain_wants;
     assign read_bucket = spill_wants ? spill_bucket : queue_bucket[0];
