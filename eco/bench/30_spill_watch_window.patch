Let a spill beat follow the fall of a lane below the low mark by up to 64 cycles even after the spill port
was idle that long, because an episode is fixed at its start and its first beat can come after the lane recovers.
The sample queue specification (Scheduling, spill and throttle) fixes an episode at its start and lets the
scan, the choice, the measure and the size run before the first beat, and the interface (Spill and refill)
lets a beat follow the fall below the low mark by the time of the choice. The model cleared its
justification 64 cycles after the spill port went idle, before such a beat (spill 111, a plain build of run
83's sweep).

--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -80,6 +80,7 @@
         logic [3:0]   batch_mask;
         bit           spill_justified;
         int           spill_quiet;
+        int           spill_low_age;
         int           spill_tally [int];
         int           first_spill_texture;
 
@@ -165,6 +166,7 @@
             last_tile_slot = 0;
             spill_justified = 1'b0;
             spill_quiet = 0;
+            spill_low_age = 0;
             removed.delete();
             head_known.delete();
             last_removal.delete();
@@ -235,17 +237,21 @@
         endfunction
 
         // A spill beat needs a lane below the low mark since spill_* was last
-        // idle for longer than an episode takes to choose its bucket
+        // idle for longer than an episode takes to choose its bucket, or within
+        // that many cycles before the beat. The episode is fixed at its start,
+        // so its first beat can follow a lane that has risen above the mark.
         function void spill_watch(logic valid);
             spill_quiet = valid ? 0 : spill_quiet + 1;
-            if (spill_quiet >= 64) begin
-                spill_justified = 1'b0;
-            end
+            spill_low_age++;
             for (int lane = 0; lane < NUM_LANES; lane++) begin
                 if (free_pages_low(lane) < spill_page_limit()) begin
                     spill_justified = 1'b1;
+                    spill_low_age = 0;
                 end
             end
+            if (spill_quiet >= 64 && spill_low_age >= 64) begin
+                spill_justified = 1'b0;
+            end
         endfunction
 
         // Refill may follow a new high mark a few cycles late
