Adds directed phases in which a spill episode holds a bucket from D0 and then moves nothing while that bucket alone has records due, at the end of the spill run for episodes that size a bucket whose whole pages the drain took during the scan, and at the end of the backpressure run for choices that end their episode because the lane is back at the high mark or the bucket has a batch open.
The sample queue interface (Drain scheduling) asks for a beat in every cycle with a record due apart from spill beats and the throttle, and the verification plan (Drain idle check) allows no gap for an episode that moves no record.
The idle check stays as it is, because its one spill exemption is a spill beat offered within 16 cycles before or 8 after the idle cycle, and an episode that moves nothing offers none.

--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -1411,6 +1411,7 @@
         end
         finish_traffic("backpressure, tiles together");
         test_tile_credit();
+        test_spill_choice_ends();
     endtask
 
     // Tile ends, for the slot credit cases
@@ -2053,6 +2054,7 @@
         test_spill_whole();
         test_spill_episode();
         test_refill_meets_ingest();
+        test_spill_scan_drained();
         $display("spill: %0d records spilled and %0d refilled", total_spilled, total_refilled);
     endtask
 
@@ -2481,6 +2483,84 @@
         finish_traffic("spill, one episode");
     endtask
 
+    // One spill scan of lane 0 on a bucket that the drain empties before the choice.
+    // e800 in lanes 1 to 3 fills the sample stage and the pick queue while smp_ready
+    // is low, so the four lane-0 records of e801 behind it wait unpicked and give
+    // e801 the most whole pages of lane 0. smp_ready rises during the scan, the drain
+    // takes those records, and one more e801 record in lane 3 becomes due as the
+    // bucket is chosen. A record of e802 in lane 0 keeps that lane below the high mark,
+    // so the episode goes on to measure and size the bucket. Without it the lane is
+    // back at the high mark by the choice, or the bucket's batch is still open there.
+    // The release cycles and the beat numbers come from a sweep on release 2.2's RTL,
+    // where they place the drain's pick between the scan of the bucket and the choice.
+    task automatic spill_scan_trial(input int release_cycle, input bit lane_zero_held);
+        int slot;
+        int quad;
+
+        // Wait for an empty block
+        while (!traffic_idle()) begin
+            wait_core(1);
+        end
+        wait_core(40);
+
+        // Queue the held texture, the scanned bucket and the late records
+        texture_unit.ready_policy = READY_HELD_LOW;
+        for (int index = 0; index < 6; index++) begin
+            claim_quad(slot, quad);
+            resolve.source.queue_quad(slot, quad, 16'hE800, 4'b1110);
+        end
+        for (int index = 0; index < 4; index++) begin
+            claim_quad(slot, quad);
+            resolve.source.queue_quad(slot, quad, 16'hE801, 4'b0001);
+        end
+        resolve.source.queue_idle(45);
+        if (lane_zero_held) begin
+            claim_quad(slot, quad);
+            resolve.source.queue_quad(slot, quad, 16'hE802, 4'b0001);
+        end else begin
+            resolve.source.queue_idle(1);
+        end
+        resolve.source.queue_idle(3);
+        claim_quad(slot, quad);
+        resolve.source.queue_quad(slot, quad, 16'hE801, 4'b1000);
+
+        // Release the drain during the scan
+        wait_core(release_cycle);
+        texture_unit.ready_policy = READY_ALWAYS;
+        while (resolve.busy() || model.records_queued() != 0) begin
+            wait_core(1);
+        end
+        release_directed_slot();
+    endtask
+
+    // Episodes that measure and size a bucket whose whole pages the drain took
+    // during the scan, so that they move no record
+    task automatic test_spill_scan_drained();
+        enter_phase("spill: episodes that size a bucket the drain emptied during the scan");
+        reg_write(REG_WATER_MARKS, 32'h007F_007E);
+        for (int round = 0; round < 3; round++) begin
+            for (int release_cycle = 51; release_cycle <= 54; release_cycle++) begin
+                spill_scan_trial(release_cycle, 1'b1);
+            end
+        end
+        reg_write(REG_WATER_MARKS, 32'h0020_0010);
+        finish_traffic("spill, scan drained");
+    endtask
+
+    // Spill choices that end their episode, because the lane is back at the high
+    // mark or the bucket has a batch open, while that bucket alone holds records
+    task automatic test_spill_choice_ends();
+        enter_phase("backpressure: spill choices that end their episode on the only bucket with records");
+        reg_write(REG_WATER_MARKS, 32'h007F_007E);
+        for (int round = 0; round < 2; round++) begin
+            for (int release_cycle = 51; release_cycle <= 56; release_cycle++) begin
+                spill_scan_trial(release_cycle, 1'b0);
+            end
+        end
+        reg_write(REG_WATER_MARKS, 32'h0020_0010);
+        finish_traffic("backpressure, spill choices");
+    endtask
+
     // Thermal throttle and the sensor control handshake
     task automatic test_throttle();
         logic [31:0] data;
