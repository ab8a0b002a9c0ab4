Each model of the bench draws from a random stream of its own, seeded from +seed and the model's name, so that a seed gives the same traffic in the plain and the coverage build whatever order the simulator runs their processes in.
With +port_trace the testbench also prints one line per cycle with a transfer at the ports, each with a hash of its payload, so that the traffic of two builds can be compared.

--- a/tb/sq_bench_pkg.sv
+++ b/tb/sq_bench_pkg.sv
@@ -161,12 +161,68 @@
         return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
     endfunction
 
+    // Final mix of splitmix64
+    function automatic longint unsigned mix64(longint unsigned value);
+        value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
+        value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
+        return value ^ (value >> 31);
+    endfunction
+
+    // FNV-1a hash of a name
+    function automatic longint unsigned name_hash(string name);
+        longint unsigned hash;
+        hash = 64'hCBF2_9CE4_8422_2325;
+        for (int index = 0; index < name.len(); index++) begin
+            hash = (hash ^ 64'(name[index])) * 64'h0000_0100_0000_01B3;
+        end
+        return hash;
+    endfunction
+
+    // Random stream of one model, from the run's seed and the model's name.
+    // Every process that draws owns a stream, so the order in which a
+    // simulator runs the processes of one time step changes no draw.
+    class bench_random;
+
+        longint unsigned state;
+
+        // The seed is read here because models build their streams before
+        // the testbench's initial block runs
+        function new(string name);
+            longint unsigned seed;
+            seed = 1;
+            void'($value$plusargs("seed=%d", seed));
+            state = mix64(seed) ^ name_hash(name);
+        endfunction
+
+        function longint unsigned next64();
+            state += 64'h9E37_79B9_7F4A_7C15;
+            return mix64(state);
+        endfunction
+
+        // Like $urandom
+        function int unsigned word();
+            longint unsigned value;
+            value = next64();
+            return value[63:32];
+        endfunction
+
+        // Like $urandom_range, with the bounds in either order
+        function int unsigned range(int unsigned maximum, int unsigned minimum = 0);
+            int unsigned low;
+            int unsigned high;
+            low = maximum < minimum ? maximum : minimum;
+            high = maximum < minimum ? minimum : maximum;
+            return low + 32'(next64() % (64'(high - low) + 64'd1));
+        endfunction
+
+    endclass
+
     // Draw a ready under a policy
-    function automatic logic next_ready(ready_policy_t policy, logic current, int percent);
+    function automatic logic next_ready(bench_random random, ready_policy_t policy, logic current, int percent);
         case (policy)
             READY_ALWAYS:   return 1'b1;
             READY_TOGGLE:   return !current;
-            READY_RANDOM:   return ($urandom_range(99) < percent);
+            READY_RANDOM:   return (random.range(99) < percent);
             default:        return 1'b0;
         endcase
     endfunction
--- a/tb/resolve_source_pkg.sv
+++ b/tb/resolve_source_pkg.sv
@@ -28,6 +28,8 @@
         int          echo_delay = 0;
 
         // State
+        bench_random random = new("resolve");
+        bench_random directed_random = new("resolve.directed");
         bit          credit [NUM_SLOTS];
         bit          pixel_sent [NUM_SLOTS][PIXELS_PER_TILE];
         beat_t       directed [$];
@@ -68,14 +70,20 @@
             return -1;
         endfunction
 
+        // Directed records draw from a stream of their own, because the
+        // testbench makes them in its process and not in the model's
         function record_t make_record(logic [15:0] texture, int slot, int quad);
+            return drawn_record(directed_random, texture, slot, quad);
+        endfunction
+
+        function record_t drawn_record(bench_random stream, logic [15:0] texture, int slot, int quad);
             record_t record;
             record.texture = texture;
-            record.lod = 8'($urandom);
+            record.lod = 8'(stream.word());
             record.slot = 4'(slot);
             record.quad = 4'(quad);
-            record.v = 16'($urandom);
-            record.u = 16'($urandom);
+            record.v = 16'(stream.word());
+            record.u = 16'(stream.word());
             return record;
         endfunction
 
@@ -177,7 +185,7 @@
             epoch = tiles_started / (texture_drift_tiles > 0 ? texture_drift_tiles : 1);
             for (int index = 0; index < 4; index++) begin
                 int choice;
-                choice = (epoch + $urandom_range(texture_pool - 1)) % 4096;
+                choice = (epoch + int'(random.range(texture_pool - 1))) % 4096;
                 textures[index] = texture_base + 16'(choice * texture_stride);
             end
             for (int quad = 0; quad < QUADS_PER_TILE; quad++) begin
@@ -187,7 +195,7 @@
                 for (int quad = QUADS_PER_TILE - 1; quad > 0; quad--) begin
                     int other;
                     int held;
-                    other = $urandom_range(quad);
+                    other = random.range(quad);
                     held = quads[quad];
                     quads[quad] = quads[other];
                     quads[other] = held;
@@ -195,14 +203,14 @@
             end
             for (int index = 0; index < QUADS_PER_TILE; index++) begin
                 logic [15:0] texture;
-                texture = textures[$urandom_range(textures_per_tile - 1)];
+                texture = textures[random.range(textures_per_tile - 1)];
                 for (int lane = 0; lane < NUM_LANES; lane++) begin
                     logic [15:0] pixel_texture;
                     pixel_texture = texture;
-                    if ($urandom_range(99) < pixel_texture_percent) begin
-                        pixel_texture = textures[$urandom_range(textures_per_tile - 1)];
+                    if (random.range(99) < pixel_texture_percent) begin
+                        pixel_texture = textures[random.range(textures_per_tile - 1)];
                     end
-                    lane_pixels[lane].push_back(make_record(pixel_texture, slot, quads[index]));
+                    lane_pixels[lane].push_back(drawn_record(random, pixel_texture, slot, quads[index]));
                     pixel_sent[slot][4 * quads[index] + lane] = 1'b1;
                 end
             end
@@ -211,9 +219,9 @@
         // Form the next beat from directed beats or the lane queues
         function bit next_beat(output logic [3:0] mask, output logic [255:0] records);
             logic [3:0] available;
-            records = {8{32'($urandom)}};
+            records = {8{random.word()}};
             mask = '0;
-            if (directed.size() == 0 && $urandom_range(99) < gap_percent) begin
+            if (directed.size() == 0 && random.range(99) < gap_percent) begin
                 return 1'b0;
             end
             if (directed.size() != 0) begin
@@ -230,13 +238,13 @@
             if (available == 0) begin
                 return 1'b0;
             end
-            if ($urandom_range(99) < empty_beat_percent) begin
+            if (random.range(99) < empty_beat_percent) begin
                 return 1'b1;
             end
             mask = available;
             if (random_lanes) begin
                 do begin
-                    mask = available & 4'($urandom);
+                    mask = available & 4'(random.word());
                 end while (mask == 0);
             end
             for (int lane = 0; lane < NUM_LANES; lane++) begin
--- a/tb/texture_unit_model.sv
+++ b/tb/texture_unit_model.sv
@@ -33,6 +33,7 @@
     bit            hold_results = 1'b0;
 
     // State
+    bench_random   random = new("texture_unit");
     request_t      requests [$];
     longint        last_due = 0;
     logic          ready_q = 1'b0;
@@ -65,17 +66,17 @@
                 request_t request;
                 request.mask = smp_lane_valid;
                 request.tags = smp_tag;
-                request.due = longint'(cycle) + longint'($urandom_range(latency_max, latency_min));
+                request.due = longint'(cycle) + longint'(random.range(latency_max, latency_min));
                 if (request.due < last_due) begin
                     request.due = last_due;
                 end
                 last_due = request.due;
                 requests.push_back(request);
             end
-            ready_q <= next_ready(ready_policy, ready_q, ready_percent);
+            ready_q <= next_ready(random, ready_policy, ready_q, ready_percent);
             if (!valid_q || tex_ready === 1'b1) begin
                 if (requests.size() != 0 && requests[0].due <= longint'(cycle) && !hold_results
-                        && $urandom_range(99) >= gap_percent) begin
+                        && random.range(99) >= gap_percent) begin
                     logic [47:0] tags;
                     logic [255:0] data;
                     tags = requests[0].tags;
@@ -86,7 +87,7 @@
                         corrupt_beats--;
                     end
                     for (int lane = 0; lane < NUM_LANES; lane++) begin
-                        data[64 * lane +: 64] = {$urandom, $urandom};
+                        data[64 * lane +: 64] = random.next64();
                     end
                     valid_q <= 1'b1;
                     mask_q <= requests[0].mask;
@@ -97,9 +98,9 @@
                 end else begin
                     valid_q <= 1'b0;
                     offered = 1'b0;
-                    mask_q <= 4'($urandom);
-                    tag_q <= {$urandom, $urandom};
-                    data_q <= {8{$urandom}};
+                    mask_q <= 4'(random.word());
+                    tag_q <= 48'(random.next64());
+                    data_q <= {8{random.word()}};
                 end
             end
         end
--- a/tb/tile_consumer_model.sv
+++ b/tb/tile_consumer_model.sv
@@ -17,6 +17,7 @@
     int            drop_cycles = 1;
 
     // State
+    bench_random   random = new("tile_consumer");
     logic          ready_q = 1'b0;
     int            tiles_taken = 0;
     int            drop_left = 0;
@@ -41,7 +42,7 @@
                 ready_q <= 1'b0;
                 drop_left--;
             end else begin
-                ready_q <= next_ready(ready_policy, ready_q, ready_percent);
+                ready_q <= next_ready(random, ready_policy, ready_q, ready_percent);
             end
         end
     end
--- a/tb/spill_store_model.sv
+++ b/tb/spill_store_model.sv
@@ -30,6 +30,7 @@
     bit            hold_refill = 1'b0;
 
     // State
+    bench_random   random = new("spill_store");
     held_t         held [NUM_LANES][$];
     logic          ready_q = 1'b0;
     logic          valid_q = 1'b0;
@@ -72,7 +73,7 @@
                     end
                 end
             end
-            ready_q <= next_ready(ready_policy, ready_q, ready_percent);
+            ready_q <= next_ready(random, ready_policy, ready_q, ready_percent);
             if (!valid_q || refill_ready === 1'b1) begin
                 logic [3:0] mask;
                 logic [255:0] records;
@@ -82,11 +83,11 @@
                 mask = available;
                 if (random_grouping && available != 0) begin
                     do begin
-                        mask = available & 4'($urandom);
+                        mask = available & 4'(random.word());
                     end while (mask == 0);
                 end
-                records = {8{$urandom}};
-                if (mask != 0 && !hold_refill && $urandom_range(99) >= gap_percent) begin
+                records = {8{random.word()}};
+                if (mask != 0 && !hold_refill && random.range(99) >= gap_percent) begin
                     for (int lane = 0; lane < NUM_LANES; lane++) begin
                         if (mask[lane]) begin
                             records[64 * lane +: 64] = held[lane].pop_front().record;
@@ -98,7 +99,7 @@
                     offered = lane_count(mask);
                 end else begin
                     valid_q <= 1'b0;
-                    mask_q <= 4'($urandom);
+                    mask_q <= 4'(random.word());
                     record_q <= records;
                     offered = 0;
                 end
--- a/tb/axi_master_model.sv
+++ b/tb/axi_master_model.sv
@@ -31,6 +31,8 @@
     int          timeout_cycles = 4000;
 
     // State
+    bench_random write_random = new("axi_master.write");
+    bench_random read_random = new("axi_master.read");
     logic        awvalid_q = 1'b0;
     logic [11:0] awaddr_q = '0;
     logic        wvalid_q = 1'b0;
@@ -128,9 +130,9 @@
             case (write_state)
                 ACCESS_IDLE: begin
                     if (write_pending) begin
-                        address_delay = $urandom_range(skew_max);
-                        data_delay = $urandom_range(skew_max);
-                        write_response_delay = $urandom_range(response_delay_max);
+                        address_delay = write_random.range(skew_max);
+                        data_delay = write_random.range(skew_max);
+                        write_response_delay = write_random.range(response_delay_max);
                         address_done = 1'b0;
                         data_done = 1'b0;
                         write_count = 0;
@@ -146,12 +148,12 @@
                     if (awvalid_q && axi_awready === 1'b1) begin
                         address_done = 1'b1;
                         awvalid_q <= 1'b0;
-                        awaddr_q <= 12'($urandom);
+                        awaddr_q <= 12'(write_random.word());
                     end
                     if (wvalid_q && axi_wready === 1'b1) begin
                         data_done = 1'b1;
                         wvalid_q <= 1'b0;
-                        wdata_q <= $urandom;
+                        wdata_q <= write_random.word();
                     end
                     write_count++;
                     if (!address_done && write_count >= address_delay) begin
@@ -210,7 +212,7 @@
             case (read_state)
                 ACCESS_IDLE: begin
                     if (read_pending) begin
-                        read_response_delay = $urandom_range(response_delay_max);
+                        read_response_delay = read_random.range(response_delay_max);
                         read_count = 0;
                         araddr_q <= read_address;
                         arvalid_q <= 1'b1;
@@ -221,7 +223,7 @@
                     read_count++;
                     if (arvalid_q && axi_arready === 1'b1) begin
                         arvalid_q <= 1'b0;
-                        araddr_q <= 12'($urandom);
+                        araddr_q <= 12'(read_random.word());
                         read_first = longint'(cycle);
                         read_count = 0;
                         rready_q <= (read_response_delay == 0);
--- a/tb/sample_queue_tb.sv
+++ b/tb/sample_queue_tb.sv
@@ -85,6 +85,7 @@
     logic [7:0]   scan_out;
 
     sample_queue_model model;
+    bench_random random = new("testbench");
     bit test_started = 1'b0;
     bit test_finished = 1'b0;
 
@@ -124,8 +125,10 @@
     end
 
     // Keep the scan inputs moving in functional mode
+    bench_random scan_random = new("scan_in");
+
     always @(posedge clk_core) begin
-        scan_in <= 8'($urandom);
+        scan_in <= 8'(scan_random.word());
     end
 
     sample_queue dut (
@@ -747,6 +750,75 @@
         end
     end
 
+    // Hash of a transfer's payload for the port trace
+    function automatic logic [31:0] trace_hash(logic [319:0] payload);
+        longint unsigned hash;
+        hash = 64'hCBF2_9CE4_8422_2325;
+        for (int word = 0; word < 5; word++) begin
+            hash = mix64(hash ^ payload[64 * word +: 64]);
+        end
+        return hash[31:0];
+    endfunction
+
+    // Print the transfers of each cycle at the ports under +port_trace, so
+    // that two builds can be compared. Lanes that are not valid are left out
+    // of the hash. Without the plusarg the process ends at once.
+    initial begin
+        if ($test$plusargs("port_trace")) begin
+            forever begin
+                string line;
+                @(posedge clk_core);
+                line = "";
+                if (in_valid === 1'b1 && in_ready === 1'b1) begin
+                    line = {line, $sformatf(" in %h", trace_hash({in_lane_valid, in_record & lane_bits(in_lane_valid, 64)}))};
+                end
+                if (in_credit_valid === 1'b1) begin
+                    line = {line, $sformatf(" credit %h", trace_hash({in_credit_slot}))};
+                end
+                if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
+                    line = {line, $sformatf(" smp %h", trace_hash({smp_lane_valid, smp_texture, smp_last,
+                        64'(smp_u & lane_bits(smp_lane_valid, 16)), 64'(smp_v & lane_bits(smp_lane_valid, 16)),
+                        32'(smp_lod & lane_bits(smp_lane_valid, 8)), 48'(smp_tag & lane_bits(smp_lane_valid, 12))}))};
+                end
+                if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
+                    line = {line, $sformatf(" tex %h", trace_hash({tex_lane_valid, 48'(tex_tag & lane_bits(tex_lane_valid, 12)),
+                        tex_data & lane_bits(tex_lane_valid, 64)}))};
+                end
+                if (tile_valid === 1'b1 && tile_ready === 1'b1) begin
+                    line = {line, $sformatf(" tile %h", trace_hash({tile_slot, tile_quad, tile_data}))};
+                end
+                if (spill_valid === 1'b1 && spill_ready === 1'b1) begin
+                    line = {line, $sformatf(" spill %h", trace_hash({spill_lane_valid, spill_record & lane_bits(spill_lane_valid, 64)}))};
+                end
+                if (refill_valid === 1'b1 && refill_ready === 1'b1) begin
+                    line = {line, $sformatf(" refill %h", trace_hash({refill_lane_valid, refill_record & lane_bits(refill_lane_valid, 64)}))};
+                end
+
+                // Take the AXI ports at the edges that clk_axi rises with
+                if (clk_axi === 1'b1) begin
+                    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
+                        line = {line, $sformatf(" aw %h", trace_hash({axi_awaddr}))};
+                    end
+                    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+                        line = {line, $sformatf(" w %h", trace_hash({axi_wstrb, axi_wdata}))};
+                    end
+                    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
+                        line = {line, $sformatf(" b %h", trace_hash({axi_bresp}))};
+                    end
+                    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
+                        line = {line, $sformatf(" ar %h", trace_hash({axi_araddr}))};
+                    end
+                    if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
+                        line = {line, $sformatf(" r %h", trace_hash({axi_rresp, axi_rdata}))};
+                    end
+                end
+                if (line != "") begin
+                    $display("port_trace %0d%s", core_cycle, line);
+                end
+            end
+        end
+    end
+
     // Sensor domain edges
     always @(posedge clk_sensor) begin
         if (!rst_sensor_n) begin
@@ -2089,8 +2161,8 @@
             for (int index = 0; index < 32; index++) begin
                 claim_quad(slot, quad);
                 resolve.source.queue_quad(slot, quad, texture, 4'b1111);
-                if ($urandom_range(99) < 20 + 10 * round) begin
-                    resolve.source.queue_idle($urandom_range(1, 3));
+                if (random.range(99) < 20 + 10 * round) begin
+                    resolve.source.queue_idle(random.range(1, 3));
                 end
             end
             spill_store.hold_refill = 1'b0;
@@ -2443,7 +2515,7 @@
         enter_phase("throttle: back-to-back SENSOR_CONTROL writes (R8)");
         for (int round = 0; round < 4; round++) begin
             logic [6:0] word;
-            word = 7'($urandom) | 7'b1;
+            word = 7'(random.word()) | 7'b1;
             reg_write(REG_SENSOR_CONTROL, {25'd0, word ^ 7'b0000110});
             reg_write(REG_SENSOR_CONTROL, {25'd0, word});
 
@@ -2801,7 +2873,7 @@
         enter_phase("registers: unlisted addresses and read-only registers");
         foreach (unused[index]) begin
             reg_read(unused[index] | 12'(index % 4), data);
-            reg_write(unused[index], $urandom, 4'hF);
+            reg_write(unused[index], random.word(), 4'hF);
         end
         reg_write(REG_ID, 32'hFFFF_FFFF, 4'hF);
         reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
@@ -2815,10 +2887,10 @@
             logic [11:0] address;
             address = writable[round % 6];
             if (address == REG_SENSOR_CONTROL) begin
-                reg_write(address | 12'(round % 4), $urandom & ~32'h1, 4'($urandom));
+                reg_write(address | 12'(round % 4), random.word() & ~32'h1, 4'(random.word()));
                 sensor_control(7'(model.sensor_control));
             end else begin
-                reg_write(address | 12'(round % 4), $urandom, 4'($urandom));
+                reg_write(address | 12'(round % 4), random.word(), 4'(random.word()));
             end
 
             // Read back every writable register, so that a write landing in another one shows
@@ -2884,7 +2956,7 @@
 
         enter_phase("registers: counter loads with strobes");
         for (int index = 0; index < NUM_COUNTERS; index++) begin
-            reg_write(counter_address(index), $urandom, 4'($urandom));
+            reg_write(counter_address(index), random.word(), 4'(random.word()));
             reg_read(counter_address(index), data);
             reg_write(counter_address(index), 32'hFFFF_FFFF);
             reg_read(counter_address(index), data);
@@ -2902,7 +2974,7 @@
             longint write_last;
             bit aborted;
             old_value = model.temp_limit;
-            new_value = {6'd0, 10'($urandom), 6'd0, 10'($urandom)};
+            new_value = {6'd0, 10'(random.word()), 6'd0, 10'(random.word())};
             axi.skew_max = 0;
             axi.response_delay_max = 0;
             fork
@@ -3682,7 +3754,6 @@
         void'($value$plusargs("sensor_period_ns=%f", sensor_period_ns));
         void'($value$plusargs("seed=%d", seed));
         probes_bound = $test$plusargs("probes");
-        void'($urandom(seed));
         sensor_offset_ns = sensor_period_ns / 10.0 * (0.37 + real'(test_name.len() % 9) + 0.11 * real'(seed % 7));
         core_reset_cycles = reset_cycles(period_ns, sensor_period_ns);
         axi_reset_cycles = reset_cycles(2.0 * period_ns, 0.0);
