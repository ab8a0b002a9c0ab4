A deliberate test bug: each counter is kept in two 16-bit halves with a
registered carry, and a write clears a pending carry without adding it to
the high half, so a write of the low byte in the cycle after a carry out of
bit 15 loses 65,536 counts.
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -431,10 +431,12 @@
         logic        counter_load;
         logic        counter_enable;
         logic        counter_clk;
-        logic [31:0] count;
+        logic [15:0] count_low;
+        logic [15:0] count_high;
+        logic        carry;
 
         assign counter_load = counter_write_pulse && counter_write_select == 3'(counter);
-        assign counter_enable = counter_load || counter_step[counter] != 3'd0 || !core_rst_n;
+        assign counter_enable = counter_load || counter_step[counter] != 3'd0 || carry || !core_rst_n;
 
         clock_gate u_counter_gate (
             .clk        (clk_core),
@@ -445,15 +447,20 @@
 
         always_ff @(posedge counter_clk) begin
             if (!core_rst_n) begin
-                count <= '0;
+                count_low <= '0;
+                count_high <= '0;
+                carry <= 1'b0;
             end else if (counter_load) begin
-                count <= (count & ~counter_write_mask) | (counter_write_data & counter_write_mask);
+                count_low <= (count_low & ~counter_write_mask[15:0]) | (counter_write_data[15:0] & counter_write_mask[15:0]);
+                count_high <= (count_high & ~counter_write_mask[31:16]) | (counter_write_data[31:16] & counter_write_mask[31:16]);
+                carry <= 1'b0;
             end else begin
-                count <= count + 32'(counter_step[counter]);
+                {carry, count_low} <= 17'(count_low) + 17'(counter_step[counter]);
+                count_high <= count_high + 16'(carry);
             end
         end
 
-        assign counter_value[counter] = count;
+        assign counter_value[counter] = {count_high + 16'(carry), count_low};
     end
 
     assign status_value = {18'd0, buckets_in_use_q, 4'd0, sensor_codes_valid, sensor_busy, spilling_q,
