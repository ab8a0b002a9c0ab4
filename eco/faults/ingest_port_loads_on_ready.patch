A deliberate test bug: the ingest port register loads the pins whenever
in_ready is high, as a port register gated by ready alone would, while a
waiting beat still moves to the skid register only when a new beat arrives.
A beat that waits in the port register while the pipeline stalls is then
overwritten by the pins of a cycle that brings no record (in_valid low, or
an accepted beat with an empty lane mask).
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -117,7 +117,7 @@
     // A waiting beat moves to the skid in every cycle with in_ready_q high,
     // whether a beat arrives or not, so that neither enable sees the pins.
     assign port_taken = pop_in & ~skid_valid;
-    assign skid_load = in_ready_q & port_valid & ~skid_valid & ~pop_in;
+    assign skid_load = in_load & port_valid & ~skid_valid & ~pop_in;
     assign port_load = in_ready_q & (~port_valid | port_taken | skid_load);
 
     always_comb begin
@@ -161,7 +161,7 @@
     // Port registers
     clock_gate u_gate_port (
         .clk        (clk),
-        .enable     (port_load | ~rst_n),
+        .enable     (in_ready | ~rst_n),
         .test_enable(test_enable),
         .gated_clk  (port_clk)
     );
