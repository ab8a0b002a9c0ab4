A deliberate test bug: the code request reaches the core domain through one flop, not a two-flop synchronizer.
--- a/rtl/sensor_interface.sv
+++ b/rtl/sensor_interface.sv
@@ -265,12 +265,13 @@
 
     // Crossing: code request, sensor to core, two-flop synchronizer of the
     // request of a four-phase handshake with held data
-    sync_cell u_code_request_sync (
-        .clk     (clk_core),
-        .rst_n   (core_rst_n),
-        .data_in (code_request),
-        .data_out(code_request_core)
-    );
+    always_ff @(posedge clk_core) begin
+        if (!core_rst_n) begin
+            code_request_core <= 1'b0;
+        end else begin
+            code_request_core <= code_request;
+        end
+    end
 
     // Crossing: sensor reset state, sensor to core, two-flop synchronizer of
     // a level
