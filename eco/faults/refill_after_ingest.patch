A deliberate test bug: when a refill beat and an ingest beat are accepted in the same cycle
and the ingest beat is the only one waiting on the ingest side, the ingest beat is appended first,
against the interface rule that the refill beat goes ahead.
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -55,6 +55,8 @@
     logic         pop;
     logic         pop_in;
     logic         pop_refill;
+    logic         pair_loaded;
+    logic         ingest_ahead;
     logic         port_taken;
     logic         port_load;
     logic         skid_load;
@@ -97,11 +99,20 @@
     // Head of the merge, refill first
     assign beat_valid = refill_port_valid | skid_valid | port_valid;
     assign pop = beat_valid & beat_accept;
-    assign pop_refill = pop & refill_port_valid;
-    assign pop_in = pop & ~refill_port_valid;
+    assign ingest_ahead = pair_loaded & (port_valid ^ skid_valid);
+    assign pop_refill = pop & refill_port_valid & ~ingest_ahead;
+    assign pop_in = pop & ~(refill_port_valid & ~ingest_ahead);
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            pair_loaded <= 1'b0;
+        end else begin
+            pair_loaded <= (in_load & refill_load) | (pair_loaded & ~pop_in);
+        end
+    end
 
     always_comb begin
-        if (refill_port_valid) begin
+        if (refill_port_valid & ~ingest_ahead) begin
             beat_lane_valid = refill_port_lanes;
             beat_record = refill_port_record;
         end else if (skid_valid) begin
