The check of at most two lanes a beat while throttled now exempts only the beats that the drain read before the throttle changed, which are the entries of the sample output stage in the cycle after the throttle's edge, with the stage bounded from smp_valid and smp_ready (interface, Sample out and Thermal throttle; specification, Output stages).
The model takes that edge from a TEMP_LIMIT write response while the codes stand still, and otherwise starts the check where the test marks the throttle.
Before, the check started where the test marked the throttle, many cycles after the edge, and exempted any three beats, so a drain that applied the throttle a cycle late passed every run.

--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -84,6 +84,18 @@
         int           spill_tally [int];
         int           first_spill_texture;
 
+        // Throttle edges that the ports fix, and the sample output stage as
+        // smp_valid and smp_ready show it
+        bit           throttle_known;
+        bit           throttle_on;
+        bit           throttle_checked;
+        bit           onset_exact;
+        bit           onset_pending;
+        int           onset_wait;
+        logic [7:0]   stage_states;
+        int           stage_bound;
+        int           early_beats;
+
         // Head page position of each list, known while its bucket has lived
         // since a certain allocation
         int           removed [int];
@@ -145,6 +157,15 @@
             result_sequence = 0;
             throttle_state = 1'b0;
             released_beats = 0;
+            throttle_known = 1'b0;
+            throttle_on = 1'b0;
+            throttle_checked = 1'b0;
+            onset_exact = 1'b0;
+            onset_pending = 1'b0;
+            onset_wait = 0;
+            stage_states = 8'b0000_0001;
+            stage_bound = 0;
+            early_beats = 0;
             batch_open = 1'b0;
             batch_texture = '0;
             batch_samples = 0;
@@ -193,32 +214,124 @@
             age_limit = 32'd256;
             temp_limit = 32'h03FF_03FF;
             throttle_state = 1'b0;
+            throttle_unknown();
             weights_lo = '0;
             weights_hi = '0;
             sensor_control = '0;
         endfunction
 
         // A release code of 0 stands for the limit, as release 1.0 drivers write it
-        function logic [9:0] effective_release();
-            if (temp_limit[25:16] == 10'd0) begin
-                return temp_limit[9:0];
+        function logic [9:0] effective_release(logic [31:0] fields);
+            if (fields[25:16] == 10'd0) begin
+                return fields[9:0];
             end
-            return temp_limit[25:16];
+            return fields[25:16];
         endfunction
 
-        // Throttle once a code and TEMP_LIMIT have settled. Between the limit
-        // and the release the throttle holds what it was.
-        function bit throttle_after(bit valid, logic [9:0] temperature);
+        // Throttle from a code and the TEMP_LIMIT fields. Between the limit and
+        // the release the throttle holds what it was.
+        function bit throttle_for(bit valid, logic [9:0] temperature, logic [31:0] fields, bit held);
             if (!valid) begin
                 return 1'b0;
             end
-            if (temperature > temp_limit[9:0]) begin
+            if (temperature > fields[9:0]) begin
                 return 1'b1;
             end
-            if (temperature <= effective_release()) begin
+            if (temperature <= effective_release(fields)) begin
                 return 1'b0;
             end
-            return throttle_state;
+            return held;
+        endfunction
+
+        // Throttle once a code and TEMP_LIMIT have settled
+        function bit throttle_after(bit valid, logic [9:0] temperature);
+            return throttle_for(valid, temperature, temp_limit, throttle_state);
+        endfunction
+
+        // TEMP_LIMIT after a write
+        function logic [31:0] temp_limit_written(logic [31:0] data, logic [3:0] strobe);
+            logic [31:0] mask;
+            for (int byte_index = 0; byte_index < 4; byte_index++) begin
+                mask[8 * byte_index +: 8] = {8{strobe[byte_index]}};
+            end
+            return ((temp_limit & ~mask) | (data & mask)) & 32'h03FF_03FF;
+        endfunction
+
+        // Throttle at an edge that the ports fix
+        function void throttle_edge(bit on);
+            if (on && !throttle_checked) begin
+                onset_exact = 1'b1;
+            end
+            throttle_known = 1'b1;
+            throttle_on = on;
+        endfunction
+
+        // Throttle as the test has just settled it
+        function void throttle_settled();
+            throttle_known = 1'b1;
+            throttle_on = throttle_required;
+        endfunction
+
+        function void throttle_unknown();
+            throttle_known = 1'b0;
+            throttle_on = 1'b0;
+        endfunction
+
+        // Bound the beats in the sample output stage from smp_valid and
+        // smp_ready. The drain reads a sample beat only while fewer than three
+        // are read and not yet sent, and the beat enters the stage two edges
+        // after its read. Each bit of stage_states is a count of beats in the
+        // stage and in flight to it that the port has not ruled out.
+        function void sample_port(logic valid, logic ready);
+            logic [7:0] next_states;
+            bit offered;
+            bit sent;
+            bit checked;
+            int next_stage;
+            offered = valid === 1'b1;
+            sent = offered && ready === 1'b1;
+            next_states = '0;
+            stage_bound = -1;
+            for (int stage = 0; stage <= 3; stage++) begin
+                for (int landing = 0; landing <= 1; landing++) begin
+                    if (stage_states[2 * stage + landing] && (stage > 0) == offered) begin
+                        stage_bound = stage > stage_bound ? stage : stage_bound;
+                        next_stage = stage - int'(sent) + landing;
+                        next_states[2 * next_stage] = 1'b1;
+                        if (stage + landing < 3) begin
+                            next_states[2 * next_stage + 1] = 1'b1;
+                        end
+                    end
+                end
+            end
+
+            // Take any count up to three where the port rules out every one
+            if (stage_bound < 0) begin
+                stage_bound = 3;
+                next_states = 8'h7F;
+            end
+            stage_states = next_states;
+
+            // Count the beats read before the throttle came on, which are the
+            // stage's entries in the cycle after the throttle's edge. The first
+            // beat that the throttle limits is offered an edge later. An onset
+            // that only the test marks is counted where the model sees it.
+            checked = throttle_required || throttle_on;
+            if (checked && !throttle_checked) begin
+                onset_pending = 1'b1;
+                onset_wait = onset_exact ? 2 : 0;
+            end
+            if (!checked) begin
+                onset_pending = 1'b0;
+            end
+            onset_exact = 1'b0;
+            throttle_checked = checked;
+            if (onset_pending && onset_wait == 0) begin
+                early_beats = stage_bound;
+                onset_pending = 1'b0;
+            end else if (onset_pending) begin
+                onset_wait--;
+            end
         endfunction
 
         function void set_water_marks(logic [31:0] value);
@@ -519,8 +632,13 @@
             if (count == 0) begin
                 fail("smp: beat with no lane set");
             end
-            if (throttle_required && count > 2) begin
-                fail($sformatf("smp: %0d lanes in a beat while throttled", count));
+            if (throttle_checked && !onset_pending) begin
+                if (count > 2 && early_beats == 0) begin
+                    fail($sformatf("smp: %0d lanes in a beat while throttled", count));
+                end
+                if (early_beats > 0) begin
+                    early_beats--;
+                end
             end
 
             // Unthrottled, a beat takes every lane that the batch still holds,
@@ -855,7 +973,7 @@
                         age_limit = merged;
                     end
                 end
-                REG_TEMP_LIMIT: temp_limit = ((temp_limit & ~mask) | (data & mask)) & 32'h03FF_03FF;
+                REG_TEMP_LIMIT: temp_limit = temp_limit_written(data, strobe);
                 REG_WEIGHTS_LO: weights_lo = (weights_lo & ~mask) | (data & mask);
                 REG_WEIGHTS_HI: weights_hi = (weights_hi & ~mask) | (data & mask);
                 REG_SENSOR_CONTROL: sensor_control = ((sensor_control & ~mask) | (data & mask)) & 32'h0000_007F;
--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -591,6 +591,8 @@
                 backlog_last = model.cycle;
                 backlog_samples += lane_count(smp_lane_valid);
             end
+            follow_temp_limit();
+            model.sample_port(smp_valid, smp_ready);
             if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
                 model.sample(smp_lane_valid, smp_texture, smp_u, smp_v, smp_lod, smp_tag, smp_last);
                 total_samples += lane_count(smp_lane_valid);
@@ -1039,9 +1041,47 @@
         model.throttle_required = model.throttle_after(expect_valid, sensor_temperature());
         model.throttle_state = model.throttle_required;
         model.throttle_possible = model.throttle_required;
+        settled_valid = expect_valid;
+        settled_temperature = sensor_temperature();
+        model.throttle_settled();
         do_reg_expect(REG_STATUS, {28'd0, expect_valid, 2'b00, model.throttle_required}, 32'h0000_0009);
     endtask
 
+    // Codes in the core since the last settle, and TEMP_LIMIT write responses
+    bit         settled_valid = 1'b0;
+    logic [9:0] settled_temperature = '0;
+    logic       write_response_before = 1'b0;
+    bit         throttle_edge_due = 1'b0;
+    bit         throttle_edge_value = 1'b0;
+
+    // Follow the throttle across TEMP_LIMIT writes while the codes stand
+    // still. A write changes the register at the edge at which axi_bvalid
+    // rises, and the throttle follows at the next edge, or at the edge after
+    // that where the write moves release to or from 0.
+    function automatic void follow_temp_limit();
+        logic [31:0] fields;
+        bit next;
+        if (!rst_axi_n || !rst_sensor_n || sensor_temperature() != settled_temperature) begin
+            model.throttle_unknown();
+        end
+        if (throttle_edge_due && model.throttle_known) begin
+            model.throttle_edge(throttle_edge_value);
+        end
+        throttle_edge_due = 1'b0;
+        if (model.throttle_known && axi_bvalid === 1'b1 && write_response_before !== 1'b1
+                && {axi.write_address[11:2], 2'b00} == REG_TEMP_LIMIT) begin
+            fields = model.temp_limit_written(axi.write_data, axi.write_strobe);
+            next = model.throttle_for(settled_valid, settled_temperature, fields, model.throttle_on);
+            if ((fields[25:16] == 10'd0) != (model.temp_limit[25:16] == 10'd0)) begin
+                throttle_edge_due = 1'b1;
+                throttle_edge_value = next;
+            end else begin
+                model.throttle_edge(next);
+            end
+        end
+        write_response_before = axi_bvalid;
+    endfunction
+
     // The sensor adds its trim to the temperature code
     function automatic logic [9:0] sensor_temperature();
         return sensor_stimulus_pkg::temp_code + {4'd0, model.sensor_control[6:1]};
