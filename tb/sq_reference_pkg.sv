// Sample queue reference model

package sq_reference_pkg;

    import sq_bench_pkg::*;

    typedef enum byte {
        PIXEL_FREE,
        PIXEL_QUEUED,
        PIXEL_SPILLED,
        PIXEL_SAMPLED,
        PIXEL_RETURNED
    } pixel_state_t;

    typedef enum int {
        DOMAIN_RUNNING,
        DOMAIN_IN_RESET,
        DOMAIN_CHANGING
    } domain_state_t;

    typedef struct {
        logic [15:0] texture;
        longint      first_cycle;
        longint      last_cycle;
        int          samples;
    } batch_t;

    class sample_queue_model;

        longint       cycle;

        // Pixels of the 16 slots
        pixel_state_t state       [NUM_PIXELS];
        record_t      record_of   [NUM_PIXELS];
        logic [63:0]  result_of   [NUM_PIXELS];
        longint       accepted_at [NUM_PIXELS];
        longint       appended_at [NUM_PIXELS];
        bit           refilled [NUM_PIXELS];

        // Records in the block, in append order per texture and lane
        int unsigned  order [int][$];

        // Page estimate per lane
        int           texture_records [int];
        int           half_pages [NUM_LANES];
        int           recent_in [8][NUM_LANES];

        // Samples and batches
        int           sample_sequence;
        bit           batch_open;
        logic [15:0]  batch_texture;
        int           batch_samples;
        int           batch_lane [NUM_LANES];
        longint       batch_first;
        batch_t       batches [$];
        bit           log_batches;
        int           latency_min;
        int           latency_max;
        int           last_latency;

        // Results and tiles
        int           result_sequence;
        int           returned [NUM_SLOTS];
        int           tile_queue [$];
        int           tile_quad;
        bit           credit_due;
        int           credit_slot;
        int           credit_pending_slot;
        bit           credit_pending;
        longint       last_tile_cycle;
        int           last_tile_slot;

        // Throttle and spill expectations set by the test
        bit           throttle_required;
        bit           throttle_possible;
        bit           throttle_state;
        bit           check_released_batches;
        int           released_beats;
        bit           batch_released;
        logic [3:0]   batch_mask;
        bit           spill_justified;
        int           spill_quiet;
        int           spill_tally [int];
        int           first_spill_texture;

        // Head page position of each list, known while its bucket has lived
        // since a certain allocation
        int           removed [int];
        bit           head_known [int];
        longint       last_removal [int];
        int           spill_run_texture;
        bit           spill_run_lanes [NUM_LANES];

        // Counters as a range, exact while nothing is written
        logic [31:0]  count_low  [NUM_COUNTERS];
        logic [31:0]  count_high [NUM_COUNTERS];
        logic [31:0]  increment  [NUM_COUNTERS];
        logic [31:0]  low_history [32][NUM_COUNTERS];
        logic [31:0]  increment_history [32][NUM_COUNTERS];
        int           low_frozen [NUM_COUNTERS];

        // AXI registers
        logic [31:0]  water_marks;
        logic [31:0]  earlier_water_marks;
        longint       water_marks_changed;
        bit           water_marks_pending;
        logic [31:0]  age_limit;
        logic [31:0]  temp_limit;
        logic [31:0]  weights_lo;
        logic [31:0]  weights_hi;
        logic [31:0]  sensor_control;

        function new();
            cycle = 0;
            water_marks = 32'h0020_0010;
            log_batches = 1'b0;
            throttle_required = 1'b0;
            throttle_possible = 1'b0;
            check_released_batches = 1'b0;
            reset_axi_registers();
            reset_core();
        endfunction

        // Clear everything the core reset clears
        function void reset_core();
            for (int key = 0; key < NUM_PIXELS; key++) begin
                state[key] = PIXEL_FREE;
                record_of[key] = '0;
                result_of[key] = '0;
                accepted_at[key] = 0;
                appended_at[key] = 0;
                refilled[key] = 1'b0;
            end
            order.delete();
            texture_records.delete();
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                half_pages[lane] = 0;
                batch_lane[lane] = 0;
                for (int age = 0; age < 8; age++) begin
                    recent_in[age][lane] = 0;
                end
            end
            sample_sequence = 0;
            result_sequence = 0;
            throttle_state = 1'b0;
            released_beats = 0;
            batch_open = 1'b0;
            batch_texture = '0;
            batch_samples = 0;
            batch_first = 0;
            batches.delete();
            latency_min = 1 << 30;
            latency_max = 0;
            last_latency = 0;
            for (int slot = 0; slot < NUM_SLOTS; slot++) begin
                returned[slot] = 0;
            end
            tile_queue.delete();
            tile_quad = 0;
            credit_due = 1'b0;
            credit_slot = 0;
            credit_pending = 1'b0;
            credit_pending_slot = 0;
            last_tile_cycle = -1;
            last_tile_slot = 0;
            spill_justified = 1'b0;
            spill_quiet = 0;
            removed.delete();
            head_known.delete();
            last_removal.delete();
            spill_run_texture = -1;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                spill_run_lanes[lane] = 1'b0;
            end
            for (int index = 0; index < NUM_COUNTERS; index++) begin
                count_low[index] = '0;
                count_high[index] = '0;
                increment[index] = '0;
                low_frozen[index] = 0;
                for (int age = 0; age < 32; age++) begin
                    low_history[age][index] = '0;
                end
                for (int age = 0; age < 32; age++) begin
                    increment_history[age][index] = '0;
                end
            end
        endfunction

        function void reset_axi_registers();
            set_water_marks(32'h0020_0010);
            age_limit = 32'd256;
            temp_limit = 32'h03FF_03FF;
            throttle_state = 1'b0;
            weights_lo = '0;
            weights_hi = '0;
            sensor_control = '0;
        endfunction

        // Throttle once a code and TEMP_LIMIT have settled. Between the limit
        // and the release the throttle holds what it was.
        function bit throttle_after(bit valid, logic [9:0] temperature);
            if (!valid) begin
                return 1'b0;
            end
            if (temperature > temp_limit[9:0]) begin
                return 1'b1;
            end
            if (temperature <= temp_limit[25:16]) begin
                return 1'b0;
            end
            return throttle_state;
        endfunction

        function void set_water_marks(logic [31:0] value);
            water_marks_pending = 1'b0;
            earlier_water_marks = water_marks;
            water_marks = value;
            water_marks_changed = cycle;
        endfunction

        function int low_mark();
            return int'(water_marks[7:0]);
        endfunction

        function int high_mark();
            return int'(water_marks[23:16]);
        endfunction

        // An episode may have started under the marks before the last write
        function int spill_page_limit();
            if (cycle - water_marks_changed < 100 && earlier_water_marks[7:0] > water_marks[7:0]) begin
                return int'(earlier_water_marks[7:0]);
            end
            return low_mark();
        endfunction

        // A spill beat needs a lane below the low mark since spill_* was last
        // idle for longer than an episode takes to choose its bucket
        function void spill_watch(logic valid);
            spill_quiet = valid ? 0 : spill_quiet + 1;
            if (spill_quiet >= 64) begin
                spill_justified = 1'b0;
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (free_pages_low(lane) < spill_page_limit()) begin
                    spill_justified = 1'b1;
                end
            end
        endfunction

        // Refill may follow a new high mark a few cycles late
        function int refill_page_limit();
            // Skip the check while a write of the marks is between its address and its response
            if (water_marks_pending) begin
                return -1;
            end
            if (cycle - water_marks_changed < 16 && earlier_water_marks[23:16] < water_marks[23:16]) begin
                return int'(earlier_water_marks[23:16]);
            end
            return high_mark();
        endfunction

        function int weight_of(logic [15:0] texture);
            logic [3:0] field;
            if (texture[3]) begin
                field = weights_hi[4 * texture[2:0] +: 4];
            end else begin
                field = weights_lo[4 * texture[2:0] +: 4];
            end
            return int'(field) + 1;
        endfunction

        // Page bounds per lane. A list of n records holds at most n/2 + 3
        // pages (a half-read head page, a half-filled or empty tail page and
        // the last full page kept before it), every live bucket may hold a
        // list in each lane, and read pages return a few cycles late.
        function int free_pages_low(int lane);
            return PAGES_PER_LANE - (half_pages[lane] + 3 * texture_records.num() + 8);
        endfunction

        function int free_pages_high(int lane);
            int pending;
            pending = 0;
            for (int age = 0; age < 8; age++) begin
                pending += recent_in[age][lane];
            end
            return PAGES_PER_LANE - (half_pages[lane] > pending + 4 ? half_pages[lane] - pending - 4 : 0);
        endfunction

        function int records_queued();
            int total;
            total = 0;
            foreach (order[list]) begin
                total += order[list].size();
            end
            return total;
        endfunction

        function int records_spilled();
            int total;
            total = 0;
            for (int key = 0; key < NUM_PIXELS; key++) begin
                if (state[key] == PIXEL_SPILLED) begin
                    total++;
                end
            end
            return total;
        endfunction

        function int records_at_texture_unit();
            int total;
            total = 0;
            for (int key = 0; key < NUM_PIXELS; key++) begin
                if (state[key] == PIXEL_SAMPLED) begin
                    total++;
                end
            end
            return total;
        endfunction

        // Cycle in which the oldest record still queued was appended
        function longint oldest_append();
            longint oldest;
            oldest = cycle;
            foreach (order[list]) begin
                if (appended_at[order[list][0]] < oldest) begin
                    oldest = appended_at[order[list][0]];
                end
            end
            return oldest;
        endfunction

        // Texture and lane of the oldest record still queued
        function string oldest_text();
            longint oldest;
            int found;
            oldest = cycle + 1;
            found = -1;
            foreach (order[list]) begin
                if (appended_at[order[list][0]] < oldest) begin
                    oldest = appended_at[order[list][0]];
                    found = list;
                end
            end
            return found < 0 ? "none" : $sformatf("texture %0h lane %0d (%0d records behind it)", found / NUM_LANES, found % NUM_LANES, order[found].size() - 1);
        endfunction

        function bit idle();
            return records_queued() == 0 && records_spilled() == 0 && records_at_texture_unit() == 0
                && tile_queue.size() == 0 && !credit_due && !credit_pending && !batch_open;
        endfunction

        // A texture with nothing queued, no open batch and no record gone for 16
        // cycles has had its bucket freed, so its next record starts a new page
        function void note_allocation(logic [15:0] texture);
            int name;
            name = int'(texture);
            if (texture_records.exists(name)) begin
                return;
            end
            if ((batch_open && batch_texture == texture) || spill_run_texture == name
                    || (last_removal.exists(name) && cycle - last_removal[name] < 16)) begin
                head_known[name] = 1'b0;
                return;
            end
            head_known[name] = 1'b1;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                removed[name * NUM_LANES + lane] = 0;
            end
        endfunction

        // Every spill episode ends on a page boundary in each lane it moved
        function void close_spill_run();
            int name;
            name = spill_run_texture;
            if (name < 0) begin
                return;
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (spill_run_lanes[lane] && head_known.exists(name) && head_known[name]
                        && removed[name * NUM_LANES + lane] % 2 != 0) begin
                    fail($sformatf("spill: episode on texture %0h left lane %0d in the middle of a page", name, lane));
                end
                spill_run_lanes[lane] = 1'b0;
            end
            spill_run_texture = -1;
        endfunction

        function void list_push(int unsigned key, int lane, logic [15:0] texture);
            int list;
            int size;
            note_allocation(texture);
            list = int'(texture) * NUM_LANES + lane;
            size = order.exists(list) ? order[list].size() : 0;
            half_pages[lane] += (size + 1) / 2 - size / 2;
            order[list].push_back(key);
            if (texture_records.exists(int'(texture))) begin
                texture_records[int'(texture)]++;
            end else begin
                texture_records[int'(texture)] = 1;
            end
        endfunction

        // Take a record off its list, which must be at the head
        function void list_pop(int unsigned key, int lane, logic [15:0] texture, string port);
            int list;
            int size;
            int position;
            list = int'(texture) * NUM_LANES + lane;
            if (!order.exists(list) || order[list].size() == 0) begin
                fail($sformatf("%s: record slot %0d quad %0d lane %0d not queued under texture %0h",
                    port, key / 64, (key / 4) % 16, lane, texture));
                return;
            end
            position = -1;
            for (int index = 0; index < order[list].size(); index++) begin
                if (order[list][index] == key && position < 0) begin
                    position = index;
                end
            end
            if (position < 0) begin
                fail($sformatf("%s: record slot %0d quad %0d lane %0d is not in texture %0h lane %0d",
                    port, key / 64, (key / 4) % 16, lane, texture, lane));
                return;
            end
            // Let a refill overtake ingest beats still waiting at the port
            if (position != 0 && !(refilled[key] && appended_at[key] - appended_at[order[list][0]] <= 3)) begin
                int unsigned head;
                head = order[list][0];
                if (!refilled[key] && refilled[head] && appended_at[head] == appended_at[key]) begin
                    fail($sformatf("%s: texture %0h lane %0d, ingest record slot %0d quad %0d left ahead of the refill record slot %0d quad %0d accepted in the same cycle %0d",
                        port, texture, lane, key / 64, (key / 4) % 16, head / 64, (head / 4) % 16, appended_at[key]));
                end else begin
                    fail($sformatf("%s: texture %0h lane %0d out of order, slot %0d quad %0d (%s at cycle %0d) overtook %0d older records, the oldest slot %0d quad %0d (%s at cycle %0d)",
                        port, texture, lane, key / 64, (key / 4) % 16, refilled[key] ? "refill" : "ingest", appended_at[key],
                        position, head / 64, (head / 4) % 16, refilled[head] ? "refill" : "ingest", appended_at[head]));
                end
            end
            removed[list] = removed.exists(list) ? removed[list] + 1 : 1;
            last_removal[int'(texture)] = cycle;
            size = order[list].size();
            half_pages[lane] -= size / 2 - (size - 1) / 2;
            order[list].delete(position);
            if (order[list].size() == 0) begin
                order.delete(list);
            end
            texture_records[int'(texture)]--;
            if (texture_records[int'(texture)] == 0) begin
                texture_records.delete(int'(texture));
            end
        endfunction

        // Ingest or refill beat
        function void accept(logic [3:0] mask, logic [255:0] records, bit refill);
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                record_t record;
                int unsigned key;
                if (!mask[lane]) begin
                    continue;
                end
                record = records[64 * lane +: 64];
                key = pixel_key(record.slot, record.quad, lane);
                recent_in[cycle % 8][lane]++;
                if (refill) begin
                    if (state[key] != PIXEL_SPILLED || record_of[key] != record) begin
                        fail($sformatf("refill: record %h on lane %0d was not spilled", record, lane));
                    end
                    increment[CNT_REFILL_RECORDS]++;
                end else begin
                    if (state[key] != PIXEL_FREE) begin
                        fail($sformatf("ingest: pixel slot %0d quad %0d lane %0d sent twice", record.slot, record.quad, lane));
                    end
                    record_of[key] = record;
                    accepted_at[key] = cycle;
                    increment[CNT_RECORDS_IN]++;
                end
                state[key] = PIXEL_QUEUED;
                appended_at[key] = cycle;
                refilled[key] = refill;
                list_push(key, lane, record.texture);
            end
        endfunction

        // Sample beat at smp_*
        function void sample(logic [3:0] mask, logic [15:0] texture, logic [63:0] u, logic [63:0] v,
                             logic [31:0] lod, logic [47:0] tags, logic last);
            int count;
            count = lane_count(mask);
            if (count == 0) begin
                fail("smp: beat with no lane set");
            end
            if (throttle_required && count > 2) begin
                fail($sformatf("smp: %0d lanes in a beat while throttled", count));
            end

            // Unthrottled, a beat takes every lane that the batch still holds,
            // so no lane rejoins a batch. Skip the beats already in the drain
            // pipeline when the throttle settled. Runs that leave the throttle
            // unmarked while codes arrive do not ask for this check.
            released_beats = (throttle_possible || throttle_required) ? 0 : released_beats + 1;
            if (check_released_batches && batch_open && batch_released && released_beats > 0
                    && (mask & ~batch_mask) != 0) begin
                fail($sformatf("smp: lanes %b rejoin a batch of texture %0h after a beat of lanes %b, as if throttled",
                    mask, texture, batch_mask));
            end
            batch_released = (batch_open ? batch_released : released_beats > 4) && released_beats > 0;
            batch_mask = mask;
            if (!batch_open) begin
                batch_open = 1'b1;
                batch_texture = texture;
                batch_samples = 0;
                batch_first = cycle;
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    batch_lane[lane] = 0;
                end
            end else if (texture != batch_texture) begin
                fail($sformatf("smp: texture %0h inside a batch of texture %0h", texture, batch_texture));
            end
            if (spill_run_texture == int'(texture)) begin
                close_spill_run();
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                logic [11:0] tag;
                int unsigned key;
                record_t expected;
                if (!mask[lane]) begin
                    continue;
                end
                tag = tags[12 * lane +: 12];
                if (int'(tag[11:8]) != sample_sequence) begin
                    fail($sformatf("smp: lane %0d tag sequence %0d, expected %0d", lane, tag[11:8], sample_sequence));
                end
                key = pixel_key(tag[7:4], tag[3:0], lane);
                expected = record_of[key];
                if (state[key] != PIXEL_QUEUED) begin
                    fail($sformatf("smp: lane %0d slot %0d quad %0d is not a queued record (state %s)",
                        lane, tag[7:4], tag[3:0], state[key].name()));
                    continue;
                end
                if (expected.texture != texture || expected.lod != lod[8 * lane +: 8]
                        || expected.u != u[16 * lane +: 16] || expected.v != v[16 * lane +: 16]) begin
                    fail($sformatf("smp: lane %0d slot %0d quad %0d texture %0h lod %0h u %0h v %0h, expected %0h %0h %0h %0h",
                        lane, tag[7:4], tag[3:0], texture, lod[8 * lane +: 8], u[16 * lane +: 16], v[16 * lane +: 16],
                        expected.texture, expected.lod, expected.u, expected.v));
                end
                list_pop(key, lane, expected.texture, "smp");
                state[key] = PIXEL_SAMPLED;
                last_latency = int'(cycle - accepted_at[key]);
                if (last_latency < latency_min) begin
                    latency_min = last_latency;
                end
                if (last_latency > latency_max) begin
                    latency_max = last_latency;
                end
                batch_lane[lane]++;
                if (batch_lane[lane] > BATCH_LANE) begin
                    fail($sformatf("smp: batch of texture %0h has more than %0d samples in lane %0d", texture, BATCH_LANE, lane));
                end
            end
            batch_samples += count;
            if (batch_samples > BATCH_SAMPLES) begin
                fail($sformatf("smp: batch of texture %0h has %0d samples", texture, batch_samples));
            end
            increment[CNT_SAMPLES_OUT] += 32'(count);
            sample_sequence = (sample_sequence + 1) % 16;
            if (last) begin
                if (log_batches) begin
                    batch_t batch;
                    batch.texture = batch_texture;
                    batch.first_cycle = batch_first;
                    batch.last_cycle = cycle;
                    batch.samples = batch_samples;
                    batches.push_back(batch);
                end
                batch_open = 1'b0;
            end
        endfunction

        // Spill beat at spill_*
        function void spill(logic [3:0] mask, logic [255:0] records);
            if (!spill_justified) begin
                fail($sformatf("spill: beat with no lane below %0d free pages since the spill port was idle",
                    spill_page_limit()));
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                record_t record;
                int unsigned key;
                int list;
                if (!mask[lane]) begin
                    continue;
                end
                record = records[64 * lane +: 64];
                key = pixel_key(record.slot, record.quad, lane);
                if (state[key] != PIXEL_QUEUED || record_of[key] != record) begin
                    fail($sformatf("spill: lane %0d record %h is not a queued record", lane, record));
                    continue;
                end
                if (spill_run_texture != int'(record.texture)) begin
                    close_spill_run();
                    spill_run_texture = int'(record.texture);
                end
                spill_run_lanes[lane] = 1'b1;
                list_pop(key, lane, record.texture, "spill");
                list = int'(record.texture) * NUM_LANES + lane;
                if (spill_tally.num() == 0) begin
                    first_spill_texture = int'(record.texture);
                end
                spill_tally[list] = spill_tally.exists(list) ? spill_tally[list] + 1 : 1;
                if (!order.exists(list)) begin
                    fail($sformatf("spill: took the tail record of texture %0h lane %0d", record.texture, lane));
                end
                state[key] = PIXEL_SPILLED;
                increment[CNT_SPILL_RECORDS]++;
            end
        endfunction

        // Refill ready is allowed only above the high-water mark
        function void refill_ready_check(logic ready);
            if (!ready) begin
                return;
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (free_pages_high(lane) <= refill_page_limit()) begin
                    fail($sformatf("refill_ready high while lane %0d has at most %0d free pages, high mark %0d",
                        lane, free_pages_high(lane), refill_page_limit()));
                end
            end
        endfunction

        // Result beat at tex_*
        function void result(logic [3:0] mask, logic [47:0] tags, logic [255:0] data);
            int full [$];
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                logic [11:0] tag;
                int unsigned key;
                if (!mask[lane]) begin
                    continue;
                end
                tag = tags[12 * lane +: 12];
                key = pixel_key(tag[7:4], tag[3:0], lane);
                if (state[key] != PIXEL_SAMPLED) begin
                    fail($sformatf("tex: result for slot %0d quad %0d lane %0d that was not sampled", tag[7:4], tag[3:0], lane));
                end
                state[key] = PIXEL_RETURNED;
                result_of[key] = data[64 * lane +: 64];
                returned[tag[7:4]]++;
                if (returned[tag[7:4]] == PIXELS_PER_TILE) begin
                    full.push_back(int'(tag[7:4]));
                end
            end
            if (mask != 0) begin
                int first_lane;
                first_lane = mask[0] ? 0 : mask[1] ? 1 : mask[2] ? 2 : 3;
                if (int'(tags[12 * first_lane + 8 +: 4]) != result_sequence) begin
                    increment[CNT_TAG_ERRORS]++;
                end
            end
            result_sequence = (result_sequence + 1) % 16;
            full.sort();
            foreach (full[index]) begin
                tile_queue.push_back(full[index]);
            end
        endfunction

        // Tile beat at tile_*
        function void tile(logic [3:0] slot, logic [3:0] quad, logic [255:0] data);
            int expected_slot;
            if (tile_queue.size() == 0) begin
                fail($sformatf("tile: beat of slot %0d quad %0d with no full tile", slot, quad));
                return;
            end
            expected_slot = tile_queue[0];
            if (int'(slot) != expected_slot || int'(quad) != tile_quad) begin
                fail($sformatf("tile: slot %0d quad %0d, expected slot %0d quad %0d", slot, quad, expected_slot, tile_quad));
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                int unsigned key;
                key = pixel_key(4'(expected_slot), 4'(tile_quad), lane);
                if (data[64 * lane +: 64] != result_of[key]) begin
                    fail($sformatf("tile: slot %0d quad %0d lane %0d data %h, expected %h",
                        expected_slot, tile_quad, lane, data[64 * lane +: 64], result_of[key]));
                end
            end
            tile_quad++;
            if (tile_quad == QUADS_PER_TILE) begin
                for (int key = expected_slot * PIXELS_PER_TILE; key < (expected_slot + 1) * PIXELS_PER_TILE; key++) begin
                    state[key] = PIXEL_FREE;
                end
                returned[expected_slot] = 0;
                void'(tile_queue.pop_front());
                tile_quad = 0;
                increment[CNT_TILES_OUT]++;
                credit_pending = 1'b1;
                credit_pending_slot = expected_slot;
                last_tile_cycle = cycle;
                last_tile_slot = expected_slot;
            end
        endfunction

        // Credit returns in the cycle after the last tile beat
        function void credit(logic valid, logic [3:0] slot);
            if (valid === 1'b1 && !credit_due && last_tile_cycle >= 0) begin
                fail($sformatf("in_credit_valid 1, expected 0, %0d cycles after the last beat of tile slot %0d",
                    cycle - last_tile_cycle, last_tile_slot));
            end else if (valid !== credit_due) begin
                fail($sformatf("in_credit_valid %b, expected %b", valid, credit_due));
            end else if (credit_due && int'(slot) != credit_slot) begin
                fail($sformatf("in_credit_slot %0d, expected %0d", slot, credit_slot));
            end
        endfunction

        // Close the cycle and apply the counter increments
        function void end_cycle(logic stalled, bit live);
            if (stalled) begin
                increment[CNT_STALL_CYCLES]++;
            end
            if (live && throttle_required) begin
                count_low[CNT_THROTTLE_CYCLES]++;
            end
            if (live && (throttle_possible || throttle_required)) begin
                count_high[CNT_THROTTLE_CYCLES]++;
            end
            for (int index = 0; index < NUM_COUNTERS; index++) begin
                if (low_frozen[index] > 0) begin
                    low_frozen[index]--;
                end else begin
                    count_low[index] += increment[index];
                end
                count_high[index] += increment[index];
                increment_history[cycle % 32][index] = increment[index];
                increment[index] = '0;
                low_history[cycle % 32][index] = count_low[index];
            end
            credit_due = credit_pending;
            credit_slot = credit_pending_slot;
            credit_pending = 1'b0;
            cycle++;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                recent_in[cycle % 8][lane] = 0;
            end
        endfunction

        // Counter write accepted somewhere between two cycles
        function void counter_write(int index, logic [31:0] data, logic [3:0] strobe, longint first_cycle);
            logic [31:0] mask;
            logic [31:0] recent;
            logic [31:0] earliest;
            logic [31:0] early;
            logic [31:0] late;
            longint spread;
            longint lowest;
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                mask[8 * byte_index +: 8] = {8{strobe[byte_index]}};
            end
            recent = '0;
            for (longint age = first_cycle - 6; age < cycle; age++) begin
                if (cycle - age <= 32 && age >= 0) begin
                    recent += increment_history[age % 32][index];
                end
            end
            if (mask == 32'hFFFF_FFFF) begin
                count_low[index] = data;
                count_high[index] = data + recent;
            end else begin
                // The write lands between its first cycle and now, and the bytes
                // that it keeps come from the count of that cycle, which may lie
                // on either side of a carry between bytes. Bound the result by
                // the masked counts at both ends and the events in between.
                earliest = counter_low_at(index, first_cycle - 6);
                early = (earliest & ~mask) | (data & mask);
                late = (count_high[index] & ~mask) | (data & mask);
                spread = longint'(count_high[index] - earliest);
                lowest = longint'(late) - spread;
                if (longint'(early) < lowest) begin
                    lowest = longint'(early);
                end
                count_low[index] = lowest < 0 ? 32'd0 : 32'(lowest);
                count_high[index] = (early > late ? early : late) + 32'(spread);
            end
            low_frozen[index] = 4;
        endfunction

        function logic [31:0] counter_low_at(int index, longint at_cycle);
            longint oldest;
            oldest = cycle - 31;
            if (at_cycle >= cycle) begin
                return count_low[index];
            end
            if (at_cycle < oldest) begin
                at_cycle = oldest;
            end
            if (at_cycle < 0) begin
                return '0;
            end
            return low_history[at_cycle % 32][index];
        endfunction

        // Expected response and register update for an AXI write
        function void axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] response,
                                domain_state_t core, longint first_cycle);
            logic [31:0] mask;
            logic [31:0] merged;
            logic [11:0] word;
            logic [1:0] expected;
            word = {address[11:2], 2'b00};
            for (int byte_index = 0; byte_index < 4; byte_index++) begin
                mask[8 * byte_index +: 8] = {8{strobe[byte_index]}};
            end
            expected = RESP_OKAY;
            case (word)
                REG_WATER_MARKS: begin
                    water_marks_pending = 1'b0;
                    merged = ((water_marks & ~mask) | (data & mask)) & 32'h00FF_00FF;
                    if (merged[23:16] <= merged[7:0]) begin
                        expected = RESP_SLVERR;
                    end else begin
                        set_water_marks(merged);
                    end
                end
                REG_AGE_LIMIT: begin
                    merged = ((age_limit & ~mask) | (data & mask)) & 32'h0000_FFFF;
                    if (merged == 0) begin
                        expected = RESP_SLVERR;
                    end else begin
                        age_limit = merged;
                    end
                end
                REG_TEMP_LIMIT: temp_limit = ((temp_limit & ~mask) | (data & mask)) & 32'h03FF_03FF;
                REG_WEIGHTS_LO: weights_lo = (weights_lo & ~mask) | (data & mask);
                REG_WEIGHTS_HI: weights_hi = (weights_hi & ~mask) | (data & mask);
                REG_SENSOR_CONTROL: sensor_control = ((sensor_control & ~mask) | (data & mask)) & 32'h0000_007F;
                REG_RECORDS_IN, REG_SAMPLES_OUT, REG_TILES_OUT, REG_SPILL_RECORDS,
                REG_REFILL_RECORDS, REG_STALL_CYCLES, REG_THROTTLE_CYCLES, REG_TAG_ERRORS: begin
                    if (core == DOMAIN_IN_RESET) begin
                        expected = RESP_SLVERR;
                    end else if (core == DOMAIN_CHANGING) begin
                        expected = response;
                    end else begin
                        counter_write(int'(word - REG_RECORDS_IN) / 4, data, strobe, first_cycle);
                    end
                end
                default: expected = RESP_SLVERR;
            endcase
            if (response !== expected) begin
                fail($sformatf("axi: write of %h strobe %b to %h answered %0d, expected %0d", data, strobe, address, response, expected));
            end
        endfunction

        // Check an AXI read against the registers and counters
        function void axi_read(logic [11:0] address, logic [31:0] data, logic [1:0] response, domain_state_t core,
                               longint first_cycle);
            logic [11:0] word;
            logic [31:0] expected;
            logic [31:0] used_bits;
            logic [1:0] expected_response;
            bit exact;
            word = {address[11:2], 2'b00};
            exact = 1'b1;
            expected = '0;
            used_bits = 32'hFFFF_FFFF;
            expected_response = RESP_OKAY;
            case (word)
                REG_ID:             expected = ID_VALUE;
                REG_WATER_MARKS:    expected = water_marks;
                REG_AGE_LIMIT:      expected = age_limit;
                REG_TEMP_LIMIT:     expected = temp_limit;
                REG_WEIGHTS_LO:     expected = weights_lo;
                REG_WEIGHTS_HI:     expected = weights_hi;
                REG_SENSOR_CONTROL: begin
                    expected = sensor_control;
                    used_bits = 32'h7FFF_FFFF;
                end
                REG_STATUS: begin
                    used_bits = 32'hFFFF_C0F0;
                end
                REG_SENSOR_CODES: begin
                    used_bits = 32'h7FFC_0000;
                end
                REG_RECORDS_IN, REG_SAMPLES_OUT, REG_TILES_OUT, REG_SPILL_RECORDS,
                REG_REFILL_RECORDS, REG_STALL_CYCLES, REG_THROTTLE_CYCLES, REG_TAG_ERRORS: begin
                    exact = 1'b0;
                end
                default: expected_response = RESP_SLVERR;
            endcase
            if (word == REG_STATUS || word == REG_SENSOR_CODES || !exact) begin
                if (core == DOMAIN_IN_RESET) begin
                    expected_response = RESP_SLVERR;
                    used_bits = 32'hFFFF_FFFF;
                    exact = 1'b1;
                end else if (core == DOMAIN_CHANGING) begin
                    expected_response = response;
                    used_bits = (response == RESP_SLVERR) ? 32'hFFFF_FFFF : 32'h0000_0000;
                    exact = 1'b1;
                end
            end
            if (response !== expected_response) begin
                fail($sformatf("axi: read of %h answered %0d, expected %0d", address, response, expected_response));
                return;
            end
            if (expected_response == RESP_SLVERR) begin
                expected = '0;
                used_bits = 32'hFFFF_FFFF;
                exact = 1'b1;
            end
            if (word == REG_SENSOR_CODES && expected_response == RESP_OKAY && data[31] === 1'b0 && data !== 32'd0) begin
                fail($sformatf("axi: SENSOR_CODES %h with valid 0, expected 0", data));
            end
            if (exact) begin
                if ((data & used_bits) !== (expected & used_bits)) begin
                    fail($sformatf("axi: read of %h gave %h, expected %h (bits %h)", address, data, expected, used_bits));
                end
            end else begin
                int index;
                logic [31:0] low;
                logic [31:0] high;
                index = int'(word - REG_RECORDS_IN) / 4;
                low = counter_low_at(index, first_cycle - 6);
                high = count_high[index];
                if ($isunknown(data) || data - low > high - low) begin
                    fail($sformatf("axi: %s read %0d, expected %0d to %0d", counter_name(index), data, low, high));
                end
            end
        endfunction

    endclass

endpackage
