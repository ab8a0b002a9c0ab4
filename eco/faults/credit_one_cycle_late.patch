A deliberate test bug: the slot credit leaves two cycles after the last tile beat
transfers instead of one, as it would behind a register on the last-beat decision.
--- a/rtl/reassembly.sv
+++ b/rtl/reassembly.sv
@@ -101,6 +101,7 @@
     logic               head_last;
     logic               head_taken;
     logic               credit_valid;
+    logic               credit_early;
     logic [3:0]         credit_slot;
 
     // Result port
@@ -525,9 +526,11 @@
     // Return the credit in the cycle after the last beat transfers
     always_ff @(posedge clk) begin
         if (!rst_n) begin
+            credit_early <= 1'b0;
             credit_valid <= 1'b0;
         end else begin
-            credit_valid <= tile_ready && head_valid && head_last;
+            credit_early <= tile_ready && head_valid && head_last;
+            credit_valid <= credit_early;
         end
     end
 
