Paces L1 in the last round of the refill and ingest phase of the spill run to exactly two idle cycles after each refill beat, with resolve sending back to back, so that a pair accepted right after a cycle with in_ready low is made by construction instead of by chance.
In this phase in_ready falls only because a refill beat takes the ingest pipeline ahead of a waiting ingest beat (sample queue interface, Ingest), and being registered behind the port and skid registers (sample queue specification, Ingest pipeline) it is low in the second cycle after that refill beat was accepted, when refill_ready is high again (interface, Refill). A pair in the next cycle therefore needs L1 to offer nothing in the two cycles after its accepted beat, because an offered beat is held until it transfers (interface, Conventions), and the random gaps missed that in all six rounds in 10 to 18 of 1,000 spill seeds. The check itself and the earlier rounds are unchanged.

--- a/tb/spill_store_model.sv
+++ b/tb/spill_store_model.sv
@@ -26,6 +26,7 @@
     int            ready_percent = 100;
     int            residency = 20;
     int            gap_percent = 0;
+    int            pace_idle = 0;
     bit            random_grouping = 1'b1;
     bit            hold_refill = 1'b0;
 
@@ -37,6 +38,7 @@
     logic [3:0]    mask_q = '0;
     logic [255:0]  record_q = '0;
     int            offered = 0;
+    int            idle_left = 0;
 
     assign spill_ready = ready_q;
     assign refill_valid = valid_q;
@@ -58,6 +60,7 @@
             ready_q <= 1'b0;
             valid_q <= 1'b0;
             offered = 0;
+            idle_left = 0;
             for (int lane = 0; lane < NUM_LANES; lane++) begin
                 held[lane].delete();
             end
@@ -77,6 +80,10 @@
             if (!valid_q || refill_ready === 1'b1) begin
                 logic [3:0] mask;
                 logic [255:0] records;
+                bit offer;
+                if (valid_q && refill_ready === 1'b1) begin
+                    idle_left = pace_idle;
+                end
                 for (int lane = 0; lane < NUM_LANES; lane++) begin
                     available[lane] = held[lane].size() != 0 && held[lane][0].due <= longint'(cycle);
                 end
@@ -87,7 +94,17 @@
                     end while (mask == 0);
                 end
                 records = {8{random.word()}};
-                if (mask != 0 && !hold_refill && random.range(99) >= gap_percent) begin
+
+                // Offer after exactly pace_idle idle cycles when paced, else after random gaps
+                if (pace_idle != 0) begin
+                    offer = mask != 0 && !hold_refill && idle_left == 0;
+                    if (idle_left != 0) begin
+                        idle_left--;
+                    end
+                end else begin
+                    offer = mask != 0 && !hold_refill && random.range(99) >= gap_percent;
+                end
+                if (offer) begin
                     for (int lane = 0; lane < NUM_LANES; lane++) begin
                         if (mask[lane]) begin
                             records[64 * lane +: 64] = held[lane].pop_front().record;
--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -2105,6 +2105,7 @@
         int quad;
         longint start;
         bit covered;
+        bit paced;
         logic [7:0] all_flags;
         enter_phase("spill: refill and ingest beats of one texture and lane taken in one cycle");
         for (int lane = 0; lane < NUM_LANES; lane++) begin
@@ -2157,11 +2158,19 @@
             @(negedge clk_core);
             spill_store.gap_percent = 40 - 5 * round;
             spill_store.random_grouping = round % 2 == 0;
+
+            // Pace L1 in the last round to two idle cycles after each beat,
+            // with resolve sending back to back. in_ready falls only in the
+            // cycle after a refill beat took the merge ahead of a waiting
+            // ingest beat, so a pair right after it needs L1 idle in exactly
+            // those two cycles, which random gaps can miss for six rounds.
+            paced = round == 5;
+            spill_store.pace_idle = paced ? 2 : 0;
             pair_watch = 1'b1;
             for (int index = 0; index < 32; index++) begin
                 claim_quad(slot, quad);
                 resolve.source.queue_quad(slot, quad, texture, 4'b1111);
-                if (random.range(99) < 20 + 10 * round) begin
+                if (!paced && random.range(99) < 20 + 10 * round) begin
                     resolve.source.queue_idle(random.range(1, 3));
                 end
             end
@@ -2171,6 +2180,7 @@
             end
             pair_watch = 1'b0;
             spill_store.gap_percent = 0;
+            spill_store.pace_idle = 0;
             spill_store.random_grouping = 1'b1;
             release_directed_slot();
             wait_quiet(10);
