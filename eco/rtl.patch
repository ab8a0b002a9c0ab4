--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -125,6 +125,7 @@
     logic [7:0]    water_high;
     logic [15:0]   age_limit_value;
     logic [9:0]    temp_limit;
+    logic [9:0]    temp_release;
     logic [31:0]   weights_lo;
     logic [31:0]   weights_hi;
     logic [6:0]    control_word;
@@ -239,7 +240,7 @@
         case (write_index)
             ADDRESS_WATER_MARKS: write_view = {8'd0, water_high, 8'd0, water_low};
             ADDRESS_AGE_LIMIT: write_view = {16'd0, age_limit_value};
-            ADDRESS_TEMP_LIMIT: write_view = {22'd0, temp_limit};
+            ADDRESS_TEMP_LIMIT: write_view = {6'd0, temp_release, 6'd0, temp_limit};
             ADDRESS_WEIGHTS_LO: write_view = weights_lo;
             ADDRESS_WEIGHTS_HI: write_view = weights_hi;
             ADDRESS_SENSOR_CONTROL: write_view = {25'd0, control_word};
@@ -285,6 +286,7 @@
             water_high <= 8'd32;
             age_limit_value <= 16'd256;
             temp_limit <= 10'h3ff;
+            temp_release <= 10'h3ff;
             weights_lo <= '0;
             weights_hi <= '0;
             control_word <= '0;
@@ -295,7 +297,10 @@
                     water_high <= write_merged[23:16];
                 end
                 ADDRESS_AGE_LIMIT: age_limit_value <= write_merged[15:0];
-                ADDRESS_TEMP_LIMIT: temp_limit <= write_merged[9:0];
+                ADDRESS_TEMP_LIMIT: begin
+                    temp_limit <= write_merged[9:0];
+                    temp_release <= write_merged[25:16];
+                end
                 ADDRESS_WEIGHTS_LO: weights_lo <= write_merged;
                 ADDRESS_WEIGHTS_HI: weights_hi <= write_merged;
                 ADDRESS_SENSOR_CONTROL: control_word <= write_merged[6:0];
@@ -368,13 +373,20 @@
         end
     end
 
-    // Throttle on a valid temperature above the limit. The limit is an AXI
-    // register read across the synchronous boundary.
+    // Throttle from a valid temperature above the limit until a valid
+    // temperature at or below the release temperature, or until the codes are
+    // invalid. A release at or above the limit, as after reset, ends the
+    // throttle at the first code that is not above the limit. Limit and
+    // release are AXI registers read across the synchronous boundary.
     always_ff @(posedge clk_core) begin
         if (!core_rst_n) begin
             throttled <= 1'b0;
-        end else begin
-            throttled <= sensor_codes_valid && sensor_temperature > temp_limit;
+        end else if (!sensor_codes_valid) begin
+            throttled <= 1'b0;
+        end else if (sensor_temperature > temp_limit) begin
+            throttled <= 1'b1;
+        end else if (sensor_temperature <= temp_release) begin
+            throttled <= 1'b0;
         end
     end
 
@@ -438,7 +450,7 @@
             ADDRESS_STATUS: read_value = status_value;
             ADDRESS_WATER_MARKS: read_value = {8'd0, water_high, 8'd0, water_low};
             ADDRESS_AGE_LIMIT: read_value = {16'd0, age_limit_value};
-            ADDRESS_TEMP_LIMIT: read_value = {22'd0, temp_limit};
+            ADDRESS_TEMP_LIMIT: read_value = {6'd0, temp_release, 6'd0, temp_limit};
             ADDRESS_WEIGHTS_LO: read_value = weights_lo;
             ADDRESS_WEIGHTS_HI: read_value = weights_hi;
             ADDRESS_SENSOR_CONTROL: read_value = {sensor_busy, 24'd0, control_word};
