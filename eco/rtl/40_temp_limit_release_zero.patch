Takes a TEMP_LIMIT release code of 0 as the limit, so that a driver written for release 1.0, which writes bits 25:16 as 0, sees its throttle end at the limit again.
The zero detect is registered in a flop without reset, so the select lags a write by one core cycle, and in any cycle where the flop differs from the detect the throttle holds its state, ahead of even the invalid-code and above-limit cases.

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -154,6 +154,12 @@
     logic [31:0]   status_value;
     logic [31:0]   codes_value;
 
+    // release code of 0
+    logic          release_is_zero;
+    logic          release_zero_q;
+    logic [9:0]    effective_release;
+    logic          throttle_hold;
+
     // AXI ports
 
     // Register the request channels every cycle. The master holds address and
@@ -373,6 +379,23 @@
         end
     end
 
+    // Take a release code of 0 as the limit
+    assign release_is_zero = temp_release == 10'd0;
+
+    // Register the zero detect, because the detect and the multiplexers in one
+    // cycle miss setup. The flop has no reset, like the spare flop that holds
+    // it, and is loaded at every edge of clk_core, which runs through every reset.
+    always_ff @(posedge clk_core) begin
+        release_zero_q <= release_is_zero;
+    end
+
+    assign effective_release = release_zero_q ? temp_limit : temp_release;
+
+    // Hold the throttle for the one cycle in which the registered select lags a
+    // write that moves the release to or from 0. The hold also wins over
+    // invalid codes and a code above the limit in that cycle.
+    assign throttle_hold = release_zero_q != release_is_zero;
+
     // Throttle from a valid temperature above the limit until a valid
     // temperature at or below the release temperature, or until the codes are
     // invalid. A release at or above the limit, as after reset, ends the
@@ -381,11 +404,13 @@
     always_ff @(posedge clk_core) begin
         if (!core_rst_n) begin
             throttled <= 1'b0;
+        end else if (throttle_hold) begin
+            throttled <= throttled;
         end else if (!sensor_codes_valid) begin
             throttled <= 1'b0;
         end else if (sensor_temperature > temp_limit) begin
             throttled <= 1'b1;
-        end else if (sensor_temperature <= temp_release) begin
+        end else if (sensor_temperature <= effective_release) begin
             throttled <= 1'b0;
         end
     end
