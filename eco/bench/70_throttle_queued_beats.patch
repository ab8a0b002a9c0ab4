The reference model's check of at most two lanes a beat while throttled now starts at the fourth beat after the throttle settles, because up to three beats that the drain read before the throttle came on can still wait in the sample output stage while smp_ready is low (interface, Thermal throttle and Conventions; specification, Output stages).
The check failed reset_core seed 1000781 on such a beat, read with four lanes in the cycle before the throttle came on and sent 15 cycles later, after smp_ready had been low.

--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -76,6 +76,7 @@
         bit           throttle_state;
         bit           check_released_batches;
         int           released_beats;
+        int           throttled_beats;
         bit           batch_released;
         logic [3:0]   batch_mask;
         bit           spill_justified;
@@ -145,6 +146,7 @@
             result_sequence = 0;
             throttle_state = 1'b0;
             released_beats = 0;
+            throttled_beats = 0;
             batch_open = 1'b0;
             batch_texture = '0;
             batch_samples = 0;
@@ -519,7 +521,11 @@
             if (count == 0) begin
                 fail("smp: beat with no lane set");
             end
-            if (throttle_required && count > 2) begin
+            // Skip the beats that the drain read before the throttle came on. Up to
+            // three of them wait in the sample output stage while smp_ready is low,
+            // and they can still be there when the throttle settles.
+            throttled_beats = throttle_required ? throttled_beats + 1 : 0;
+            if (throttle_required && count > 2 && throttled_beats > 3) begin
                 fail($sformatf("smp: %0d lanes in a beat while throttled", count));
             end
 
@@ -741,6 +747,9 @@
 
         // Close the cycle and apply the counter increments
         function void end_cycle(logic stalled, bit live);
+            if (!throttle_required) begin
+                throttled_beats = 0;
+            end
             if (stalled) begin
                 increment[CNT_STALL_CYCLES]++;
             end
