// Resolve stimulus

package resolve_source_pkg;

    import sq_bench_pkg::*;

    class resolve_source;

        typedef struct {
            bit           idle;
            logic [3:0]   mask;
            logic [255:0] records;
        } beat_t;

        // Settings written by the test
        bit          auto_tiles = 1'b0;
        int          tile_limit = 0;
        bit          random_lanes = 1'b0;
        bit          random_quad_order = 1'b0;
        int          pixel_texture_percent = 0;
        int          empty_beat_percent = 0;
        int          gap_percent = 0;
        int          textures_per_tile = 3;
        int          texture_pool = 8;
        int          texture_stride = 1;
        logic [15:0] texture_base = 16'h0100;
        int          texture_drift_tiles = 4;
        int          echo_delay = 0;

        // State
        bit          credit [NUM_SLOTS];
        bit          pixel_sent [NUM_SLOTS][PIXELS_PER_TILE];
        beat_t       directed [$];
        beat_t       echo [logic [15:0]][$];
        record_t     lane_pixels [NUM_LANES][$];
        int          tiles_started = 0;
        int          next_slot = 0;

        function int credits_held();
            int total;
            total = 0;
            for (int slot = 0; slot < NUM_SLOTS; slot++) begin
                total += int'(credit[slot]);
            end
            return total;
        endfunction

        function bit queued();
            return directed.size() != 0 || echo.num() != 0 || lane_pixels[0].size() != 0 || lane_pixels[1].size() != 0
                || lane_pixels[2].size() != 0 || lane_pixels[3].size() != 0;
        endfunction

        // Take a credit, lowest free slot after the last one used
        function int take_credit();
            for (int step = 0; step < NUM_SLOTS; step++) begin
                int slot;
                slot = (next_slot + step) % NUM_SLOTS;
                if (credit[slot]) begin
                    credit[slot] = 1'b0;
                    next_slot = (slot + 1) % NUM_SLOTS;
                    for (int pixel = 0; pixel < PIXELS_PER_TILE; pixel++) begin
                        pixel_sent[slot][pixel] = 1'b0;
                    end
                    tiles_started++;
                    return slot;
                end
            end
            return -1;
        endfunction

        function record_t make_record(logic [15:0] texture, int slot, int quad);
            record_t record;
            record.texture = texture;
            record.lod = 8'($urandom);
            record.slot = 4'(slot);
            record.quad = 4'(quad);
            record.v = 16'($urandom);
            record.u = 16'($urandom);
            return record;
        endfunction

        // Queue one directed beat, marking its pixels sent
        function void queue_beat(logic [3:0] mask, logic [255:0] records);
            beat_t beat;
            beat.idle = 1'b0;
            beat.mask = mask;
            beat.records = records;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (mask[lane]) begin
                    record_t record;
                    record = records[64 * lane +: 64];
                    pixel_sent[record.slot][4 * record.quad + lane] = 1'b1;
                end
            end
            directed.push_back(beat);
        endfunction

        // Hold back one pixel so that a later directed beat sends it
        function void reserve_pixel(int slot, int quad, int lane);
            pixel_sent[slot][4 * quad + lane] = 1'b1;
        endfunction

        // Hold a beat back until a sample of its texture is seen at smp_*,
        // after the beats already held for it
        function void queue_echo(logic [15:0] texture, logic [3:0] mask, logic [255:0] records);
            beat_t beat;
            beat.idle = 1'b0;
            beat.mask = mask;
            beat.records = records;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (mask[lane]) begin
                    record_t record;
                    record = records[64 * lane +: 64];
                    pixel_sent[record.slot][4 * record.quad + lane] = 1'b1;
                end
            end
            echo[texture].push_back(beat);
        endfunction

        // Send the held beats of a texture next, after echo_delay idle cycles
        function void sampled(logic [15:0] texture);
            beat_t idle;
            if (!echo.exists(texture)) begin
                return;
            end
            while (echo[texture].size() != 0) begin
                directed.push_front(echo[texture].pop_back());
            end
            echo.delete(texture);
            idle.idle = 1'b1;
            idle.mask = '0;
            idle.records = '0;
            repeat (echo_delay) begin
                directed.push_front(idle);
            end
        endfunction

        // Queue cycles with in_valid low between directed beats
        function void queue_idle(int cycles);
            beat_t beat;
            beat.idle = 1'b1;
            beat.mask = '0;
            beat.records = '0;
            repeat (cycles) begin
                directed.push_back(beat);
            end
        endfunction

        // Queue one directed quad of a slot in the given lanes
        function void queue_quad(int slot, int quad, logic [15:0] texture, logic [3:0] mask);
            logic [255:0] records;
            records = '0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                records[64 * lane +: 64] = make_record(texture, slot, quad);
            end
            queue_beat(mask, records);
        endfunction

        // Queue every pixel of a slot not yet sent
        function void queue_rest(int slot, logic [15:0] texture);
            for (int quad = 0; quad < QUADS_PER_TILE; quad++) begin
                logic [3:0] mask;
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    mask[lane] = !pixel_sent[slot][4 * quad + lane];
                end
                if (mask != 0) begin
                    queue_quad(slot, quad, texture, mask);
                end
            end
        endfunction

        // Queue a whole tile quad by quad with a few textures
        function void queue_tile(int slot);
            logic [15:0] textures [4];
            int quads [QUADS_PER_TILE];
            int epoch;
            epoch = tiles_started / (texture_drift_tiles > 0 ? texture_drift_tiles : 1);
            for (int index = 0; index < 4; index++) begin
                int choice;
                choice = (epoch + $urandom_range(texture_pool - 1)) % 4096;
                textures[index] = texture_base + 16'(choice * texture_stride);
            end
            for (int quad = 0; quad < QUADS_PER_TILE; quad++) begin
                quads[quad] = quad;
            end
            if (random_quad_order) begin
                for (int quad = QUADS_PER_TILE - 1; quad > 0; quad--) begin
                    int other;
                    int held;
                    other = $urandom_range(quad);
                    held = quads[quad];
                    quads[quad] = quads[other];
                    quads[other] = held;
                end
            end
            for (int index = 0; index < QUADS_PER_TILE; index++) begin
                logic [15:0] texture;
                texture = textures[$urandom_range(textures_per_tile - 1)];
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    logic [15:0] pixel_texture;
                    pixel_texture = texture;
                    if ($urandom_range(99) < pixel_texture_percent) begin
                        pixel_texture = textures[$urandom_range(textures_per_tile - 1)];
                    end
                    lane_pixels[lane].push_back(make_record(pixel_texture, slot, quads[index]));
                    pixel_sent[slot][4 * quads[index] + lane] = 1'b1;
                end
            end
        endfunction

        // Form the next beat from directed beats or the lane queues
        function bit next_beat(output logic [3:0] mask, output logic [255:0] records);
            logic [3:0] available;
            records = {8{32'($urandom)}};
            mask = '0;
            if (directed.size() == 0 && $urandom_range(99) < gap_percent) begin
                return 1'b0;
            end
            if (directed.size() != 0) begin
                bit idle;
                idle = directed[0].idle;
                mask = directed[0].mask;
                records = directed[0].records;
                void'(directed.pop_front());
                return !idle;
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                available[lane] = lane_pixels[lane].size() != 0;
            end
            if (available == 0) begin
                return 1'b0;
            end
            if ($urandom_range(99) < empty_beat_percent) begin
                return 1'b1;
            end
            mask = available;
            if (random_lanes) begin
                do begin
                    mask = available & 4'($urandom);
                end while (mask == 0);
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (mask[lane]) begin
                    records[64 * lane +: 64] = lane_pixels[lane].pop_front();
                end
            end
            return 1'b1;
        endfunction

        // Forget everything and take back every credit, as after a core reset
        function void reset();
            directed.delete();
            echo.delete();
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                lane_pixels[lane].delete();
            end
            for (int slot = 0; slot < NUM_SLOTS; slot++) begin
                credit[slot] = 1'b1;
            end
            next_slot = 0;
        endfunction

        // Take back one credit
        function void credit_returned(logic [3:0] slot);
            if (credit[slot]) begin
                fail($sformatf("resolve: credit for slot %0d, which resolve holds", slot));
            end
            credit[slot] = 1'b1;
        endfunction

        // Start another tile while the lane queues run low
        function void refill_tiles();
            if (auto_tiles && (tile_limit == 0 || tiles_started < tile_limit)
                    && lane_pixels[0].size() < 2 * QUADS_PER_TILE && directed.size() == 0) begin
                int slot;
                slot = take_credit();
                if (slot >= 0) begin
                    queue_tile(slot);
                end
            end
        endfunction

    endclass

endpackage
