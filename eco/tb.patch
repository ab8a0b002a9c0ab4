diff --git a/tb/sample_queue_tb.sv b/tb/sample_queue_tb.sv
--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -751,6 +751,7 @@ module sample_queue_tb;
     always @(posedge clk_sensor) begin
         if (!rst_sensor_n) begin
             sensor_high_edges = 0;
+            model.throttle_state = 1'b0;
         end else if (sensor_high_edges < 1000000) begin
             sensor_high_edges++;
         end
@@ -963,7 +964,8 @@ module sample_queue_tb;
             fail($sformatf("SENSOR_CODES stayed %h, expected valid %0d with temperature %0d", codes, expect_valid, sensor_temperature()));
         end
         wait_core(12);
-        model.throttle_required = expect_valid && int'(sensor_temperature()) > int'(model.temp_limit[9:0]);
+        model.throttle_required = model.throttle_after(expect_valid, sensor_temperature());
+        model.throttle_state = model.throttle_required;
         model.throttle_possible = model.throttle_required;
         do_reg_expect(REG_STATUS, {28'd0, expect_valid, 2'b00, model.throttle_required}, 32'h0000_0009);
     endtask
@@ -979,15 +981,17 @@ module sample_queue_tb;
         model.throttle_required = 1'b0;
         sensor_stimulus_pkg::temp_code = 10'(temperature) - {4'd0, model.sensor_control[6:1]};
         do_settle_codes(1'b1);
-        $display("throttle: temperature %0d, limit %0d, throttled %0d", temperature, model.temp_limit, model.throttle_required);
+        $display("throttle: temperature %0d, limit %0d, release %0d, throttled %0d", temperature,
+            model.temp_limit[9:0], model.temp_limit[25:16], model.throttle_required);
     endtask
 
     task automatic do_set_temp_limit(int limit);
         model.throttle_possible = 1'b1;
         model.throttle_required = 1'b0;
-        do_reg_write(REG_TEMP_LIMIT, 32'(limit));
+        do_reg_write(REG_TEMP_LIMIT, 32'(limit), 4'b0011);
         do_settle_codes(1'b1);
-        $display("throttle: temperature %0d, limit %0d, throttled %0d", sensor_stimulus_pkg::temp_code, limit, model.throttle_required);
+        $display("throttle: temperature %0d, limit %0d, release %0d, throttled %0d", sensor_temperature(), limit,
+            model.temp_limit[25:16], model.throttle_required);
     endtask
 
     // Write the sensor control word and wait for the sensor domain to take it
@@ -1059,7 +1063,7 @@ module sample_queue_tb;
         do_reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
         do_reg_expect(REG_WATER_MARKS, 32'h0020_0010, 32'hFFFF_FFFF);
         do_reg_expect(REG_AGE_LIMIT, 32'd256, 32'hFFFF_FFFF);
-        do_reg_expect(REG_TEMP_LIMIT, 32'h3FF, 32'hFFFF_FFFF);
+        do_reg_expect(REG_TEMP_LIMIT, 32'h03FF_03FF, 32'hFFFF_FFFF);
         do_reg_expect(REG_WEIGHTS_LO, 32'd0, 32'hFFFF_FFFF);
         do_reg_expect(REG_WEIGHTS_HI, 32'd0, 32'hFFFF_FFFF);
         do_reg_expect(REG_SENSOR_CONTROL, 32'd0, 32'h7FFF_FFFF);
@@ -2401,10 +2405,11 @@ module sample_queue_tb;
         longint wide_before;
 
         enter_phase("throttle: sensor enabled, traffic at full rate");
+        model.check_released_batches = 1'b1;
         sensor_stimulus_pkg::temp_code = 10'd300;
         sensor_stimulus_pkg::volt_code = 8'd150;
         sensor_control(7'b0101011);
-        reg_write(REG_TEMP_LIMIT, 32'd500);
+        reg_write(REG_TEMP_LIMIT, 32'd500, 4'b0011);
         settle_codes(1'b1);
         resolve.source.auto_tiles = 1'b1;
         texture_unit.latency_min = 10;
@@ -2465,9 +2470,324 @@ module sample_queue_tb;
         set_temp_limit(500);
         set_temperature(200);
         wait_core(200);
+        test_hysteresis();
         finish_traffic("throttle");
     endtask
 
+    // Edges of write responses and of beats after arming, for the throttle timing
+    longint response_seen = -1;
+    longint narrow_seen = -1;
+    longint wide_seen = -1;
+    bit     narrow_armed = 1'b0;
+    logic   bvalid_before = 1'b0;
+
+    always @(posedge clk_core) begin
+        if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
+            response_seen = longint'(core_cycle);
+        end
+        bvalid_before = axi_bvalid;
+        if (narrow_armed && smp_valid === 1'b1 && smp_ready === 1'b1) begin
+            if (lane_count(smp_lane_valid) > 2) begin
+                wide_seen = longint'(core_cycle);
+            end else begin
+                narrow_seen = longint'(core_cycle);
+                narrow_armed = 1'b0;
+            end
+        end
+    end
+
+    // Write TEMP_LIMIT with the codes standing still and wait for the throttle
+    task automatic write_temp_limit(logic [31:0] data, logic [3:0] strobe);
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        reg_write(REG_TEMP_LIMIT, data, strobe);
+        settle_codes(1'b1);
+        $display("throttle: TEMP_LIMIT %h strobe %b, temperature %0d, limit %0d, release %0d, throttled %0d",
+            data, strobe, sensor_temperature(), model.temp_limit[9:0], model.temp_limit[25:16], model.throttle_required);
+    endtask
+
+    task automatic set_temp_limits(int limit, int release_temperature);
+        write_temp_limit({6'd0, 10'(release_temperature), 6'd0, 10'(limit)}, 4'hF);
+    endtask
+
+    // Wider beats must come back once the throttle is released. Narrow beats
+    // while throttled are checked beat by beat in the model.
+    task automatic expect_drain(string step, int cycles);
+        longint wide_before;
+        wide_before = wide_beats;
+        wait_core(cycles);
+        if (!model.throttle_required && !model.throttle_possible && wide_beats == wide_before) begin
+            fail($sformatf("throttle: %s, no beat of more than two lanes in %0d cycles with the throttle released",
+                step, cycles));
+        end
+    endtask
+
+    // Queue whole tiles of two textures with the drain held, so that it
+    // streams four-lane beats once released
+    task automatic hold_backlog(int tiles);
+        longint start;
+        resolve.source.auto_tiles = 1'b0;
+        start = longint'(core_cycle);
+        while (!traffic_idle() || resolve.credits_held() < tiles) begin
+            wait_core(8);
+            if (longint'(core_cycle) - start > 20000) begin
+                fail($sformatf("throttle: traffic never finished before a backlog: %s", traffic_state()));
+                return;
+            end
+        end
+        texture_unit.ready_policy = READY_HELD_LOW;
+        for (int tile = 0; tile < tiles; tile++) begin
+            resolve.source.queue_rest(resolve.source.take_credit(), 16'h3500 + 16'(tile % 2));
+        end
+        while (resolve.busy() || model.records_queued() < tiles * PIXELS_PER_TILE) begin
+            wait_core(1);
+        end
+        wait_core(10);
+        texture_unit.ready_policy = READY_ALWAYS;
+        wait_core(16);
+    endtask
+
+    // Wait for the first beat of two lanes, which must follow a four-lane
+    // beat in the edge before, so that the throttle's edge is exact
+    task automatic wait_onset(string cause, longint start, output longint onset);
+        while (narrow_armed && longint'(core_cycle) - start < 400) begin
+            wait_core(1);
+        end
+        onset = narrow_seen;
+        if (narrow_armed || wide_seen != narrow_seen - 1) begin
+            fail($sformatf("throttle: no four-lane beat right before the first beat of two lanes after %s (cycles %0d and %0d)",
+                cause, wide_seen, narrow_seen));
+        end
+        narrow_armed = 1'b0;
+    endtask
+
+    // Cycles from a TEMP_LIMIT write response to the first beat of two lanes,
+    // and from an AXI edge at which a write is asked for to its response
+    task automatic measure_write_onset(output longint delay, output longint write_latency, output int axi_parity);
+        longint asked;
+        longint onset;
+        set_temp_limits(500, 400);
+        hold_backlog(10);
+        @(negedge clk_core);
+        if (clk_axi) begin
+            @(negedge clk_core);
+        end
+        asked = longint'(core_cycle);
+        axi_parity = int'(asked % 2);
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        narrow_armed = 1'b1;
+        reg_write(REG_TEMP_LIMIT, 32'd449, 4'b0011);
+        write_latency = response_seen - asked;
+        wait_onset("a TEMP_LIMIT write", asked, onset);
+        delay = onset - response_seen;
+        settle_codes(1'b1);
+        $display("throttle: write asked for at cycle %0d, response at %0d, first beat of two lanes at %0d",
+            asked, response_seen, onset);
+        wait_quiet(10);
+    endtask
+
+    // Edge at which a write response would meet the next code, found from a
+    // code that throttles a streaming drain
+    task automatic measure_code_arrival(longint delay, output longint arrival);
+        longint start;
+        longint onset;
+        set_temperature(450);
+        set_temp_limits(500, 460);
+        set_temp_limits(500, 400);
+        hold_backlog(10);
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        narrow_armed = 1'b1;
+        start = longint'(core_cycle);
+        sensor_stimulus_pkg::temp_code = 10'd520 - {4'd0, model.sensor_control[6:1]};
+        wait_onset("a code of 520", start, onset);
+        arrival = onset - delay;
+        settle_codes(1'b1);
+        $display("throttle: code of 520 set at cycle %0d, first beat of two lanes at %0d, so it meets a write response at %0d",
+            start, onset, arrival);
+        wait_quiet(10);
+        resolve.source.auto_tiles = 1'b1;
+    endtask
+
+    // Rising edges of the sensor clock, kept for the code-arrival phase
+    real sensor_rise_ns [$];
+
+    always @(posedge clk_sensor) begin
+        sensor_rise_ns.push_back($realtime);
+        if (sensor_rise_ns.size() > 1024) begin
+            void'(sensor_rise_ns.pop_front());
+        end
+    end
+
+    // Count the core edges in (from_ns, to_ns]. Cycle c is sampled at the edge
+    // at (c + 0.5) core periods, because the generator places every edge from time 0.
+    function automatic longint core_edges_between(real from_ns, real to_ns);
+        return longint'($floor(to_ns / period_ns - 0.5)) - longint'($floor(from_ns / period_ns - 0.5));
+    endfunction
+
+    // A code above the limit and a write that moves the limit above it, the
+    // response placed at an offset from the code's edge. The new limit is
+    // applied to the new code when both arrive together, so only a code that
+    // arrives first throttles, and the hold keeps it.
+    task automatic write_meets_code(longint arrival, longint write_latency, int axi_parity, int offset);
+        longint next;
+        longint asked;
+        int seen;
+        int strobes;
+        real code_ns;
+        set_temperature(450);
+        set_temp_limits(500, 460);
+        set_temp_limits(500, 300);
+
+        // Codes come every eight sensor periods, which need not be whole core
+        // cycles. Count the core edges from the last sensor edge before the
+        // measured code, which has the phase of the code's own edge to within
+        // a few picoseconds, to each later code.
+        code_ns = -1.0;
+        foreach (sensor_rise_ns[index]) begin
+            if (sensor_rise_ns[index] < (real'(arrival) + 0.5) * period_ns) begin
+                code_ns = sensor_rise_ns[index];
+            end
+        end
+        if (code_ns < 0.0) begin
+            fail($sformatf("throttle: no sensor edge kept from before cycle %0d", arrival));
+        end
+        next = arrival;
+        strobes = 0;
+        while (next - longint'(core_cycle) < 100) begin
+            strobes++;
+            next = arrival + core_edges_between(code_ns, code_ns + 8.0 * real'(strobes) * sensor_period_ns);
+        end
+        asked = next + offset - write_latency;
+        if (asked % 2 != axi_parity) begin
+            $display("throttle: offset %0d needs a write between AXI edges, skipped", offset);
+            return;
+        end
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        while (longint'(core_cycle) < next - 60) begin
+            @(negedge clk_core);
+        end
+        sensor_stimulus_pkg::temp_code = 10'd520 - {4'd0, model.sensor_control[6:1]};
+        while (longint'(core_cycle) < asked) begin
+            @(negedge clk_core);
+        end
+        reg_write(REG_TEMP_LIMIT, {6'd0, 10'd300, 6'd0, 10'd600});
+        seen = int'(response_seen - next);
+        model.throttle_state = seen > 0;
+        settle_codes(1'b1);
+        $display("throttle: write response %0d cycles after the code of 520, throttled %0d", seen, model.throttle_required);
+        if (seen != offset) begin
+            fail($sformatf("throttle: write response placed %0d cycles from the code, %0d asked for", seen, offset));
+        end
+        expect_drain($sformatf("write response %0d cycles after the code", seen), 150);
+    endtask
+
+    // Throttle hysteresis between the limit and the release of TEMP_LIMIT
+    task automatic test_hysteresis();
+        int steps [10] = '{450, 501, 450, 401, 400, 450, 500, 501, 500, 399};
+        longint delay;
+        longint write_latency;
+        longint arrival;
+        int axi_parity;
+
+        enter_phase("throttle: limit 500 and release 400, one code at a time");
+        resolve.source.auto_tiles = 1'b1;
+        set_temp_limits(500, 400);
+        foreach (steps[index]) begin
+            set_temperature(steps[index]);
+            expect_drain($sformatf("temperature %0d", steps[index]), 200);
+        end
+
+        enter_phase("throttle: release at and above the limit");
+        set_temp_limits(500, 600);
+        set_temperature(501);
+        set_temperature(450);
+        expect_drain("release 600, temperature 450", 200);
+        set_temp_limits(500, 500);
+        set_temperature(501);
+        set_temperature(500);
+        expect_drain("release 500, temperature 500", 200);
+
+        enter_phase("throttle: TEMP_LIMIT written while throttled");
+        set_temp_limits(500, 400);
+        set_temperature(501);
+        set_temperature(450);
+
+        // Raise the release above the temperature, then lower it again
+        write_temp_limit(32'h00CC_0000, 4'b0100);
+        expect_drain("release 460 written while held at 450", 200);
+        write_temp_limit(32'h0090_0000, 4'b0100);
+        expect_drain("release 400 written back", 200);
+        set_temperature(501);
+        set_temperature(450);
+
+        // Lower the limit below the temperature, then put the temperature in the band
+        write_temp_limit(32'h0000_01A4, 4'b0011);
+        write_temp_limit(32'h0190_012C, 4'hF);
+        write_temp_limit(32'h0000_01CC, 4'b0011);
+        expect_drain("limit 460 and release 400 at 450", 200);
+        write_temp_limit(32'h03FF_0000, 4'b1100);
+        expect_drain("release 1023 at 450", 200);
+        write_temp_limit(32'h0190_0000, 4'b1100);
+        write_temp_limit(32'h0000_01C1, 4'b0011);
+        expect_drain("limit 449 at 450", 200);
+
+        enter_phase("throttle: codes invalid while held, a sensor reset");
+        write_temp_limit(32'h0000_01F4, 4'b0011);
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        fork
+            pulse_reset("sensor", 30);
+            begin
+                settle_codes(1'b0);
+                expect_drain("sensor in reset", 100);
+            end
+        join
+        while (!sensor_live) begin
+            @(posedge clk_core);
+        end
+        settle_codes(1'b1);
+        expect_drain("temperature 450 after the sensor reset", 200);
+
+        enter_phase("throttle: codes invalid while held, a core reset");
+        set_temperature(501);
+        set_temperature(450);
+        model.throttle_possible = 1'b1;
+        model.throttle_required = 1'b0;
+        pulse_reset("core", core_reset_cycles);
+        while (!core_live) begin
+            @(posedge clk_core);
+        end
+        settle_codes(1'b1);
+        expect_drain("temperature 450 after the core reset", 200);
+
+        // Measure the edge of a code at two sensor phases one core cycle
+        // apart, because a write response only comes at an AXI edge
+        enter_phase("throttle: a TEMP_LIMIT write in the cycle a code arrives");
+        measure_write_onset(delay, write_latency, axi_parity);
+        $display("throttle: first beat of two lanes %0d cycles after a TEMP_LIMIT write response, response %0d cycles after the write was asked for",
+            delay, write_latency);
+        for (int phase = 0; phase < 2; phase++) begin
+            // Lengthen one half period of the sensor clock by a core period.
+            // The generator takes the period when a half period starts, so it
+            // is set back at the next edge.
+            if (phase == 1) begin
+                real sensor_nominal_ns;
+                sensor_nominal_ns = sensor_period_ns;
+                @(posedge clk_sensor);
+                sensor_period_ns = sensor_nominal_ns + 2.0 * period_ns;
+                @(negedge clk_sensor);
+                sensor_period_ns = sensor_nominal_ns;
+            end
+            measure_code_arrival(delay, arrival);
+            for (int offset = -2; offset <= 2; offset++) begin
+                write_meets_code(arrival, write_latency, axi_parity, offset);
+            end
+        end
+    endtask
+
     // Every register, strobes, errors and encodings
     task automatic test_registers();
         logic [31:0] data;
@@ -2534,6 +2854,15 @@ module sample_queue_tb;
         reg_write(REG_TEMP_LIMIT, 32'h0000_0155);
         reg_write(REG_TEMP_LIMIT, 32'h0000_03FF);
 
+        // Merge the release field byte by byte
+        reg_write(REG_TEMP_LIMIT, 32'h0155_0000, 4'b0100);
+        reg_expect(REG_TEMP_LIMIT, 32'h0055_03FF, 32'hFFFF_FFFF);
+        reg_write(REG_TEMP_LIMIT, 32'hFE00_0000, 4'b1000);
+        reg_expect(REG_TEMP_LIMIT, 32'h0255_03FF, 32'hFFFF_FFFF);
+        reg_write(REG_TEMP_LIMIT, 32'hFFFF_0100, 4'b0011);
+        reg_expect(REG_TEMP_LIMIT, 32'h0255_0100, 32'hFFFF_FFFF);
+        reg_write(REG_TEMP_LIMIT, 32'h03FF_03FF);
+
         enter_phase("registers: counters against traffic");
         resolve.source.auto_tiles = 1'b1;
         resolve.source.tile_limit = resolve.source.tiles_started + 24;
@@ -2573,7 +2902,7 @@ module sample_queue_tb;
             longint write_last;
             bit aborted;
             old_value = model.temp_limit;
-            new_value = 32'($urandom_range(1023));
+            new_value = {6'd0, 10'($urandom), 6'd0, 10'($urandom)};
             axi.skew_max = 0;
             axi.response_delay_max = 0;
             fork
diff --git a/tb/sq_reference_pkg.sv b/tb/sq_reference_pkg.sv
--- a/tb/sq_reference_pkg.sv
+++ b/tb/sq_reference_pkg.sv
@@ -73,6 +73,11 @@ package sq_reference_pkg;
         // Throttle and spill expectations set by the test
         bit           throttle_required;
         bit           throttle_possible;
+        bit           throttle_state;
+        bit           check_released_batches;
+        int           released_beats;
+        bit           batch_released;
+        logic [3:0]   batch_mask;
         bit           spill_justified;
         int           spill_quiet;
         int           spill_tally [int];
@@ -111,6 +116,7 @@ package sq_reference_pkg;
             log_batches = 1'b0;
             throttle_required = 1'b0;
             throttle_possible = 1'b0;
+            check_released_batches = 1'b0;
             reset_axi_registers();
             reset_core();
         endfunction
@@ -136,6 +142,8 @@ package sq_reference_pkg;
             end
             sample_sequence = 0;
             result_sequence = 0;
+            throttle_state = 1'b0;
+            released_beats = 0;
             batch_open = 1'b0;
             batch_texture = '0;
             batch_samples = 0;
@@ -181,12 +189,28 @@ package sq_reference_pkg;
         function void reset_axi_registers();
             set_water_marks(32'h0020_0010);
             age_limit = 32'd256;
-            temp_limit = 32'h3FF;
+            temp_limit = 32'h03FF_03FF;
+            throttle_state = 1'b0;
             weights_lo = '0;
             weights_hi = '0;
             sensor_control = '0;
         endfunction
 
+        // Throttle once a code and TEMP_LIMIT have settled. Between the limit
+        // and the release the throttle holds what it was.
+        function bit throttle_after(bit valid, logic [9:0] temperature);
+            if (!valid) begin
+                return 1'b0;
+            end
+            if (temperature > temp_limit[9:0]) begin
+                return 1'b1;
+            end
+            if (temperature <= temp_limit[25:16]) begin
+                return 1'b0;
+            end
+            return throttle_state;
+        endfunction
+
         function void set_water_marks(logic [31:0] value);
             water_marks_pending = 1'b0;
             earlier_water_marks = water_marks;
@@ -468,6 +492,19 @@ package sq_reference_pkg;
             if (throttle_required && count > 2) begin
                 fail($sformatf("smp: %0d lanes in a beat while throttled", count));
             end
+
+            // Unthrottled, a beat takes every lane that the batch still holds,
+            // so no lane rejoins a batch. Skip the beats already in the drain
+            // pipeline when the throttle settled. Runs that leave the throttle
+            // unmarked while codes arrive do not ask for this check.
+            released_beats = (throttle_possible || throttle_required) ? 0 : released_beats + 1;
+            if (check_released_batches && batch_open && batch_released && released_beats > 0
+                    && (mask & ~batch_mask) != 0) begin
+                fail($sformatf("smp: lanes %b rejoin a batch of texture %0h after a beat of lanes %b, as if throttled",
+                    mask, texture, batch_mask));
+            end
+            batch_released = (batch_open ? batch_released : released_beats > 4) && released_beats > 0;
+            batch_mask = mask;
             if (!batch_open) begin
                 batch_open = 1'b1;
                 batch_texture = texture;
@@ -788,7 +825,7 @@ package sq_reference_pkg;
                         age_limit = merged;
                     end
                 end
-                REG_TEMP_LIMIT: temp_limit = ((temp_limit & ~mask) | (data & mask)) & 32'h0000_03FF;
+                REG_TEMP_LIMIT: temp_limit = ((temp_limit & ~mask) | (data & mask)) & 32'h03FF_03FF;
                 REG_WEIGHTS_LO: weights_lo = (weights_lo & ~mask) | (data & mask);
                 REG_WEIGHTS_HI: weights_hi = (weights_hi & ~mask) | (data & mask);
                 REG_SENSOR_CONTROL: sensor_control = ((sensor_control & ~mask) | (data & mask)) & 32'h0000_007F;
