Takes a TEMP_LIMIT release code of 0 as the limit in the reference model, and adds throttle phases that write release 0 and cross the limit, and that write a non-zero release while throttled under release 0.
The second case needs the throttle to hold in the cycle after the write, where the registered zero detect still selects the old limit.

--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -196,6 +196,14 @@
             sensor_control = '0;
         endfunction
 
+        // A release code of 0 stands for the limit, as release 1.0 drivers write it
+        function logic [9:0] effective_release();
+            if (temp_limit[25:16] == 10'd0) begin
+                return temp_limit[9:0];
+            end
+            return temp_limit[25:16];
+        endfunction
+
         // Throttle once a code and TEMP_LIMIT have settled. Between the limit
         // and the release the throttle holds what it was.
         function bit throttle_after(bit valid, logic [9:0] temperature);
@@ -205,7 +213,7 @@
             if (temperature > temp_limit[9:0]) begin
                 return 1'b1;
             end
-            if (temperature <= temp_limit[25:16]) begin
+            if (temperature <= effective_release()) begin
                 return 1'b0;
             end
             return throttle_state;
--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -2471,6 +2471,7 @@
         set_temperature(200);
         wait_core(200);
         test_hysteresis();
+        test_release_zero();
         finish_traffic("throttle");
     endtask
 
@@ -2788,6 +2789,43 @@
         end
     endtask
 
+    // A release code of 0, as a driver for release 1.0 writes it, is taken as
+    // the limit
+    task automatic test_release_zero();
+        int steps [8] = '{450, 501, 700, 501, 500, 480, 501, 499};
+
+        enter_phase("throttle: release 0 written with the limit, codes across the limit");
+        resolve.source.auto_tiles = 1'b1;
+        write_temp_limit(32'h0000_01F4, 4'hF);
+        foreach (steps[index]) begin
+            set_temperature(steps[index]);
+            expect_drain($sformatf("release 0, temperature %0d", steps[index]), 200);
+        end
+
+        enter_phase("throttle: release 0 written while held in the band");
+        set_temp_limits(500, 400);
+        set_temperature(520);
+        set_temperature(450);
+        write_temp_limit(32'h0000_0000, 4'b1100);
+        expect_drain("release 0 written at 450", 200);
+
+        // The registered zero detect still selects the limit in the cycle
+        // after the write, which must not end the throttle at 520
+        enter_phase("throttle: a non-zero release written while throttled under release 0");
+        set_temp_limits(500, 0);
+        set_temperature(520);
+        set_temperature(480);
+        expect_drain("release 0, temperature 480", 200);
+        set_temperature(520);
+        set_temp_limits(550, 400);
+        expect_drain("limit 550 and release 400 written at 520", 200);
+        set_temperature(450);
+        set_temperature(401);
+        expect_drain("limit 550 and release 400, temperature 401", 200);
+        set_temperature(400);
+        expect_drain("limit 550 and release 400, temperature 400", 200);
+    endtask
+
     // Every register, strobes, errors and encodings
     task automatic test_registers();
         logic [31:0] data;
