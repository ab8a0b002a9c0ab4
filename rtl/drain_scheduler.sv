// Drain scheduler: batches, spill and sample output

module drain_scheduler #(
    parameter int  NUM_BUCKETS  = 32,
    parameter int  PAGE_RESERVE = 10,
    localparam int BUCKET_BITS  = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_enable,

    // sample out
    output logic                        smp_valid,
    input  logic                        smp_ready,
    output logic [3:0]                  smp_lane_valid,
    output logic [15:0]                 smp_texture,
    output logic [63:0]                 smp_u,
    output logic [63:0]                 smp_v,
    output logic [31:0]                 smp_lod,
    output logic [47:0]                 smp_tag,
    output logic                        smp_last,

    // spill
    output logic                        spill_valid,
    input  logic                        spill_ready,
    output logic [3:0]                  spill_lane_valid,
    output logic [255:0]                spill_record,

    // configuration
    input  logic [7:0]                  low_water,
    input  logic [7:0]                  high_water,
    input  logic [15:0]                 age_limit,
    input  logic [63:0]                 weights,
    input  logic                        throttled,

    // bucket and list events
    input  logic [3:0]                  alloc_valid,
    input  logic [3:0][BUCKET_BITS-1:0] alloc_bucket,
    input  logic [3:0][3:0]             alloc_weight_index,
    input  logic                        free_valid,
    input  logic [BUCKET_BITS-1:0]      free_bucket,
    input  logic [3:0]                  visible_valid,
    input  logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    input  logic [3:0][NUM_BUCKETS-1:0] head_offset,
    input  logic [3:0][NUM_BUCKETS-1:0] tail_offset,
    input  logic [31:0]                 free_pages,

    // head reads
    output logic                        read_valid,
    output logic [BUCKET_BITS-1:0]      read_bucket,
    output logic [3:0]                  read_lanes,
    input  logic                        read_ok,
    input  logic [255:0]                read_data,

    // counter events and status
    output logic [2:0]                  count_samples_out,
    output logic [2:0]                  count_spill_records,
    output logic                        spilling,
    output logic [NUM_BUCKETS-1:0]      bucket_busy
);

    // Set every bit at and above the lowest set bit, in log depth
    function automatic logic [NUM_BUCKETS-1:0] spread_up(logic [NUM_BUCKETS-1:0] bits);
        logic [NUM_BUCKETS-1:0] result;
        result = bits;
        for (int distance = 1; distance < NUM_BUCKETS; distance = distance * 2) begin
            result = result | (result << distance);
        end
        return result;
    endfunction

    // Keep only the lowest set bit
    function automatic logic [NUM_BUCKETS-1:0] lowest_one(logic [NUM_BUCKETS-1:0] bits);
        return bits & ~(spread_up(bits) << 1);
    endfunction

    typedef enum logic [2:0] {
        SPILL_IDLE,
        SPILL_SCAN,
        SPILL_CHOOSE,
        SPILL_MEASURE,
        SPILL_SIZE,
        SPILL_ACTIVE
    } spill_state_t;

    // Configuration copies in the core domain. A spill starts at the page reserve at
    // the latest, because ingest stops there and a stalled texture unit would hold it.
    logic [7:0]  low_mark;
    logic [7:0]  high_mark;
    logic [15:0] age_mark;

    always_ff @(posedge clk) begin
        low_mark <= (low_water > 8'(PAGE_RESERVE)) ? low_water : 8'(PAGE_RESERVE);
        high_mark <= high_water;
        age_mark <= age_limit;
    end

    // Visible unclaimed records of every list
    logic [3:0][7:0]        available [NUM_BUCKETS];
    logic [3:0][3:0]        claim_size [NUM_BUCKETS];
    logic [NUM_BUCKETS-1:0] nonzero;

    // Pick state
    logic [NUM_BUCKETS-1:0] picked;
    logic                   pick_fire;
    logic [3:0][3:0]        pick_claim;
    logic [BUCKET_BITS-1:0] pick_bucket;

    // Spill state
    spill_state_t           spill_state;
    logic [BUCKET_BITS-1:0] spill_bucket;
    logic [3:0][7:0]        spill_left;
    logic [3:0]             spill_lanes;
    logic                   spill_fire;
    logic                   best_valid;
    logic [BUCKET_BITS-1:0] best_bucket;

    // Pick queue, entry 0 is the batch in D1
    logic [1:0]                  queue_valid;
    logic [1:0][BUCKET_BITS-1:0] queue_bucket;
    logic [1:0][3:0][3:0]        queue_left;

    // ------------------------------------------------------------------
    // Counts of available records

    // Take spilled records off the count a cycle late, off the read path. D0 never
    // picks the bucket of a spill, and the episode outlasts its last beat.
    logic [3:0] spill_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_taken <= '0;
        end else begin
            spill_taken <= spill_fire ? spill_lanes : 4'b0000;
        end
    end

    for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_available
        logic [3:0][7:0] count;
        logic [3:0] shown;
        logic [3:0] spilled;
        logic       touched;
        logic       count_clk;

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                shown[lane] = visible_valid[lane] & (visible_bucket[lane] == BUCKET_BITS'(bucket));
                spilled[lane] = spill_taken[lane] & (spill_bucket == BUCKET_BITS'(bucket));
            end
        end

        assign touched = (|shown) | (|spilled) | picked[bucket];

        clock_gate u_gate_count (
            .clk        (clk),
            .enable     (touched | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (count_clk)
        );

        // Work out whether the bucket stays non-empty both ways before the pick is known
        logic [3:0] left_if_picked;
        logic [3:0] left_if_not;
        logic       nonzero_q;

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                left_if_picked[lane] = shown[lane] | (count[lane][7:4] != 4'd0)
                    | (count[lane][3] & (count[lane][2:0] != 3'd0));
                left_if_not[lane] = shown[lane]
                    | ((count[lane] != 8'd0) & ~(spilled[lane] & (count[lane] == 8'd1)));
            end
        end

        always_ff @(posedge count_clk) begin
            if (!rst_n) begin
                nonzero_q <= 1'b0;
            end else begin
                nonzero_q <= picked[bucket] ? (|left_if_picked) : (|left_if_not);
            end
        end

        // A pick claims up to 8 records a lane, a spill beat takes one
        always_ff @(posedge count_clk) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (!rst_n) begin
                    count[lane] <= '0;
                end else if (picked[bucket]) begin
                    if (count[lane][7:3] != 5'd0) begin
                        count[lane] <= count[lane] - 8'd8 + 8'(shown[lane]);
                    end else begin
                        count[lane] <= 8'(shown[lane]);
                    end
                end else begin
                    count[lane] <= count[lane] + 8'(shown[lane]) - 8'(spilled[lane]);
                end
            end
        end

        assign available[bucket] = count;

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                claim_size[bucket][lane] = (count[lane][7:3] != 5'd0) ? 4'd8 : count[lane][3:0];
            end
        end
        assign nonzero[bucket] = nonzero_q;
    end

    // ------------------------------------------------------------------
    // D0: weighted round robin with aging

    logic [NUM_BUCKETS-1:0] blocked;
    logic [NUM_BUCKETS-1:0] blocked_next;
    logic [NUM_BUCKETS-1:0] eligible;
    logic [1:0]             queue_count;
    logic                   pick_allowed;

    // Register the block, so it follows the spill state a cycle late. A bucket that D0
    // picks in the cycle it becomes the best is busy at the choice, and the scan restarts.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blocked <= '0;
        end else begin
            blocked <= blocked_next;
        end
    end

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            blocked_next[bucket] = 1'b0;
            if ((spill_state == SPILL_SCAN || spill_state == SPILL_CHOOSE)
                && best_valid && best_bucket == BUCKET_BITS'(bucket)) begin
                blocked_next[bucket] = 1'b1;
            end
            if ((spill_state == SPILL_MEASURE || spill_state == SPILL_SIZE || spill_state == SPILL_ACTIVE)
                && spill_bucket == BUCKET_BITS'(bucket)) begin
                blocked_next[bucket] = 1'b1;
            end
        end
    end

    assign eligible = nonzero & ~blocked;
    assign queue_count = 2'(queue_valid[0]) + 2'(queue_valid[1]);
    assign pick_allowed = queue_count < 2'd2;

    // Weights, taken at allocation
    logic [3:0] weight_field [NUM_BUCKETS];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                weight_field[bucket] <= 4'd0;
            end
        end else begin
            for (int slot = 0; slot < 4; slot++) begin
                if (alloc_valid[slot]) begin
                    weight_field[alloc_bucket[slot]] <= weights[4*alloc_weight_index[slot] +: 4];
                end
            end
        end
    end

    // Round-robin pointer as a mask of the buckets at or after it
    logic [NUM_BUCKETS-1:0] rotate_mask;
    logic [4:0]             burst;
    logic [NUM_BUCKETS-1:0] upper;
    logic [NUM_BUCKETS-1:0] rotate_pick;
    logic [NUM_BUCKETS-1:0] pointer_first;
    logic                   at_pointer;
    logic [4:0]             burst_next;
    logic [3:0]             pick_weight;
    logic [NUM_BUCKETS-1:0] at_or_after_pick;
    logic [NUM_BUCKETS-1:0] after_pick;

    // Find both candidates at once and choose late
    assign upper = eligible & rotate_mask;
    assign rotate_pick = (|upper) ? lowest_one(upper) : lowest_one(eligible);
    assign pointer_first = lowest_one(rotate_mask);
    assign at_pointer = |(rotate_pick & pointer_first);
    assign burst_next = at_pointer ? burst + 5'd1 : 5'd1;

    always_comb begin
        for (int position = 0; position < 4; position++) begin
            logic [NUM_BUCKETS-1:0] terms;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                terms[bucket] = rotate_pick[bucket] & weight_field[bucket][position];
            end
            pick_weight[position] = |terms;
        end
        at_or_after_pick = spread_up(rotate_pick);
        after_pick = spread_up(rotate_pick) << 1;
    end

    // Aged buckets, queued in the order they passed the limit
    logic [NUM_BUCKETS-1:0] aged;
    logic [NUM_BUCKETS-1:0] queued;
    logic [BUCKET_BITS-1:0] aged_fifo [NUM_BUCKETS];
    logic [BUCKET_BITS-1:0] aged_head_index;
    logic [BUCKET_BITS-1:0] aged_tail_index;
    logic [BUCKET_BITS:0]   aged_count;
    logic [NUM_BUCKETS-1:0] aged_head;
    logic                   aged_pick;
    logic                   aged_drop;
    logic [NUM_BUCKETS-1:0] push_candidates;
    logic [NUM_BUCKETS-1:0] push_first;
    logic [BUCKET_BITS-1:0] push_bucket;
    logic                   aged_push;

    // The head of the aged queue is kept decoded, which keeps the pick short
    assign aged_pick = |(aged_head & eligible & aged);
    assign aged_drop = (aged_count != '0) & ~(|(aged_head & aged));

    // Choose the pick
    always_comb begin
        picked = '0;
        if (pick_allowed) begin
            if (aged_pick) begin
                picked = aged_head;
            end else begin
                picked = rotate_pick;
            end
        end
        pick_fire = |picked;
        for (int position = 0; position < BUCKET_BITS; position++) begin
            logic [NUM_BUCKETS-1:0] terms;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                terms[bucket] = picked[bucket] & bucket[position];
            end
            pick_bucket[position] = |terms;
        end
    end

    // Claim up to 8 records a lane
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int position = 0; position < 4; position++) begin
                logic [NUM_BUCKETS-1:0] terms;
                for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                    terms[bucket] = picked[bucket] & claim_size[bucket][lane][position];
                end
                pick_claim[lane][position] = |terms;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rotate_mask <= '1;
            burst <= '0;
        end else if (pick_fire && !aged_pick) begin
            if (burst_next > 5'(pick_weight)) begin
                rotate_mask <= (|after_pick) ? after_pick : '1;
                burst <= '0;
            end else begin
                rotate_mask <= at_or_after_pick;
                burst <= burst_next;
            end
        end
    end

    // Age every non-empty bucket that is not picked
    for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_age
        logic [15:0] count;
        logic        over;
        logic        idle;
        logic        waiting;
        logic        age_clk;

        assign waiting = nonzero[bucket] & ~picked[bucket];

        clock_gate u_gate_age (
            .clk        (clk),
            .enable     (waiting | ~idle | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (age_clk)
        );

        always_ff @(posedge age_clk) begin
            if (!rst_n || !waiting) begin
                count <= '0;
                over <= 1'b0;
                idle <= 1'b1;
            end else begin
                idle <= 1'b0;
                if (count >= age_mark) begin
                    over <= 1'b1;
                end else begin
                    count <= count + 16'd1;
                end
            end
        end

        assign aged[bucket] = over;
    end

    always_comb begin
        push_candidates = aged & ~queued;
        push_first = lowest_one(push_candidates);
        push_bucket = '0;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            push_bucket = push_bucket | (push_first[bucket] ? BUCKET_BITS'(bucket) : '0);
        end
        aged_push = |push_candidates;
    end

    logic aged_pop;
    logic fifo_clk;

    assign aged_pop = (pick_fire & aged_pick) | aged_drop;

    // Prepare the next head both ways from registers, so the late pop only selects
    logic [BUCKET_BITS-1:0] head_index_after;
    logic [NUM_BUCKETS-1:0] second_entry;
    logic [NUM_BUCKETS-1:0] head_if_kept;
    logic [NUM_BUCKETS-1:0] head_if_popped;
    logic [BUCKET_BITS-1:0] second_bucket;

    assign head_index_after = (aged_head_index >= BUCKET_BITS'(NUM_BUCKETS - 1))
        ? '0 : aged_head_index + BUCKET_BITS'(1);
    assign second_bucket = aged_fifo[head_index_after];

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            second_entry[bucket] = second_bucket == BUCKET_BITS'(bucket);
        end
        head_if_kept = (aged_count != '0) ? aged_head : (aged_push ? push_first : '0);
        head_if_popped = (aged_count > (BUCKET_BITS + 1)'(1)) ? second_entry
            : (aged_push ? push_first : '0);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queued <= '0;
            aged_head <= '0;
            aged_head_index <= '0;
            aged_tail_index <= '0;
            aged_count <= '0;
        end else begin
            if (aged_pop) begin
                queued <= queued & ~aged_head;
                aged_head_index <= head_index_after;
            end
            if (aged_push) begin
                queued[push_bucket] <= 1'b1;
                aged_tail_index <= (aged_tail_index == BUCKET_BITS'(NUM_BUCKETS - 1))
                    ? '0 : aged_tail_index + BUCKET_BITS'(1);
            end
            aged_count <= aged_count + (BUCKET_BITS + 1)'(aged_push) - (BUCKET_BITS + 1)'(aged_pop);
            aged_head <= aged_pop ? head_if_popped : head_if_kept;
        end
    end

    clock_gate u_gate_fifo (
        .clk        (clk),
        .enable     (aged_push | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (aged_push) begin
            aged_fifo[aged_tail_index] <= push_bucket;
        end
    end

    // ------------------------------------------------------------------
    // D1: read the heads of the batch in front, or of the spill

    logic [2:0] sample_reserved;
    logic [1:0] spill_reserved;
    logic       spill_wants;
    logic       drain_wants;
    logic [3:0] drain_nonzero;
    logic [3:0] drain_lanes;
    logic       drain_fire;
    logic       drain_last;
    logic [3:0][3:0] front_left;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            spill_lanes[lane] = spill_left[lane] != 8'd0;
            drain_nonzero[lane] = queue_left[0][lane] != 4'd0;
        end
    end

    // Keep the two lowest lanes while throttled
    always_comb begin
        logic [2:0] kept;
        kept = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            drain_lanes[lane] = drain_nonzero[lane] & (~throttled | (kept < 3'd2));
            kept = kept + 3'(drain_nonzero[lane]);
        end
    end

    assign spill_wants = (spill_state == SPILL_ACTIVE) & (|spill_lanes) & (spill_reserved < 2'd2);
    assign drain_wants = queue_valid[0] & (sample_reserved < 3'd3);
    assign read_valid = spill_wants | drain_wants;
    assign read_bucket = spill_wants ? spill_bucket : queue_bucket[0];
    assign read_lanes = spill_wants ? spill_lanes : drain_lanes;
    assign spill_fire = spill_wants & read_ok;
    assign drain_fire = ~spill_wants & drain_wants & read_ok;

    always_comb begin
        drain_last = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            front_left[lane] = queue_left[0][lane] - 4'(drain_lanes[lane]);
            if (front_left[lane] != 4'd0) begin
                drain_last = 1'b0;
            end
        end
    end

    // Pick queue
    logic queue_pop;
    logic queue_clk;

    assign queue_pop = drain_fire & drain_last;

    clock_gate u_gate_queue (
        .clk        (clk),
        .enable     (pick_fire | drain_fire | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else begin
            if (queue_pop) begin
                queue_valid[0] <= queue_valid[1];
                queue_bucket[0] <= queue_bucket[1];
                queue_left[0] <= queue_left[1];
                queue_valid[1] <= 1'b0;
            end else if (drain_fire) begin
                queue_left[0] <= front_left;
            end
            if (pick_fire) begin
                if (!queue_valid[0] || (queue_pop && !queue_valid[1])) begin
                    queue_valid[0] <= 1'b1;
                    queue_bucket[0] <= pick_bucket;
                    queue_left[0] <= pick_claim;
                end else begin
                    queue_valid[1] <= 1'b1;
                    queue_bucket[1] <= pick_bucket;
                    queue_left[1] <= pick_claim;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // D2: register the bank data at the ports

    logic                   landing_valid;
    logic                   landing_spill;
    logic [3:0]             landing_lanes;
    logic                   landing_last;
    logic [BUCKET_BITS-1:0] landing_bucket;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            landing_valid <= 1'b0;
        end else begin
            landing_valid <= spill_fire | drain_fire;
        end
        landing_spill <= spill_fire;
        landing_lanes <= read_lanes;
        landing_last <= drain_last;
        landing_bucket <= read_bucket;
    end

    // Sample beat fields as they land
    logic [15:0] landing_texture;
    logic [63:0] landing_u;
    logic [63:0] landing_v;
    logic [31:0] landing_lod;
    logic [31:0] landing_place;
    logic        sample_land;

    always_comb begin
        landing_texture = read_data[63:48];
        for (int lane = 3; lane >= 0; lane--) begin
            if (landing_lanes[lane]) begin
                landing_texture = read_data[64*lane+48 +: 16];
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            landing_u[16*lane +: 16] = read_data[64*lane +: 16];
            landing_v[16*lane +: 16] = read_data[64*lane+16 +: 16];
            landing_place[8*lane +: 8] = read_data[64*lane+32 +: 8];
            landing_lod[8*lane +: 8] = read_data[64*lane+40 +: 8];
        end
    end

    assign sample_land = landing_valid & ~landing_spill;

    // ------------------------------------------------------------------
    // D3: sample output stage

    // Write each beat at the write pointer, so that smp_ready reaches no entry's gate
    // enable. Three entries take every beat that the reservation lets in flight. Keep a
    // read-pointer copy for each group of 8 to 16 pins, so that no select net spans the
    // pin row.
    localparam int SAMPLE_ENTRIES = 3;
    localparam int SAMPLE_GROUPS = 18;
    localparam int SAMPLE_TEXTURE_GROUP = 16;

    logic [SAMPLE_ENTRIES-1:0] sample_full;
    logic [SAMPLE_ENTRIES-1:0] sample_write;
    logic [SAMPLE_ENTRIES-1:0] sample_head;
    logic [SAMPLE_ENTRIES-1:0] sample_head_next;
    logic [SAMPLE_GROUPS-1:0][SAMPLE_ENTRIES-1:0] sample_read;
    logic                      sample_transfer;
    logic [3:0]                sequence_number;
    logic [2:0]                sample_reserved_kept;
    logic [2:0]                sample_reserved_sent;

    logic [3:0]             sample_entry_lanes [SAMPLE_ENTRIES];
    logic                   sample_entry_last [SAMPLE_ENTRIES];
    logic [15:0]            sample_entry_texture [SAMPLE_ENTRIES];
    logic [63:0]            sample_entry_u [SAMPLE_ENTRIES];
    logic [63:0]            sample_entry_v [SAMPLE_ENTRIES];
    logic [31:0]            sample_entry_lod [SAMPLE_ENTRIES];
    logic [47:0]            sample_entry_tag [SAMPLE_ENTRIES];
    logic [BUCKET_BITS-1:0] sample_entry_bucket [SAMPLE_ENTRIES];

    assign smp_valid = (|sample_full) & rst_n;
    assign sample_transfer = smp_valid & smp_ready;
    assign sample_head_next = sample_transfer ? {sample_head[SAMPLE_ENTRIES-2:0], sample_head[SAMPLE_ENTRIES-1]}
        : sample_head;

    // Count reservations both ways, so that smp_ready only selects
    assign sample_reserved_kept = sample_reserved + 3'(drain_fire);
    assign sample_reserved_sent = sample_reserved_kept - 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sample_full <= '0;
            sample_write <= SAMPLE_ENTRIES'(1);
            sample_head <= SAMPLE_ENTRIES'(1);
            sample_read <= {SAMPLE_GROUPS{SAMPLE_ENTRIES'(1)}};
            sequence_number <= '0;
            sample_reserved <= '0;
        end else begin
            sample_full <= (sample_full & ~(sample_head & {SAMPLE_ENTRIES{sample_transfer}}))
                | (sample_write & {SAMPLE_ENTRIES{sample_land}});
            if (sample_land) begin
                sample_write <= {sample_write[SAMPLE_ENTRIES-2:0], sample_write[SAMPLE_ENTRIES-1]};
                sequence_number <= sequence_number + 4'd1;
            end
            sample_head <= sample_head_next;
            sample_read <= {SAMPLE_GROUPS{sample_head_next}};
            sample_reserved <= sample_transfer ? sample_reserved_sent : sample_reserved_kept;
        end
    end

    for (genvar entry = 0; entry < SAMPLE_ENTRIES; entry++) begin : g_sample_entry
        logic [3:0]             lanes;
        logic                   last;
        logic [15:0]            texture;
        logic [63:0]            u;
        logic [63:0]            v;
        logic [31:0]            lod;
        logic [47:0]            tag;
        logic [BUCKET_BITS-1:0] bucket;
        logic                   entry_clk;

        clock_gate u_gate_entry (
            .clk        (clk),
            .enable     ((sample_land & sample_write[entry]) | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        // Reset the lane mask and last flag, which qualify the beat, so that no control
        // output of the port is unknown after reset
        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                lanes <= 4'b0000;
                last <= 1'b0;
            end else begin
                lanes <= landing_lanes;
                last <= landing_last;
            end
        end

        always_ff @(posedge entry_clk) begin
            texture <= landing_texture;
            u <= landing_u;
            v <= landing_v;
            lod <= landing_lod;
            for (int lane = 0; lane < 4; lane++) begin
                tag[12*lane +: 12] <= {sequence_number, landing_place[8*lane +: 8]};
            end
            bucket <= landing_bucket;
        end

        assign sample_entry_lanes[entry] = lanes;
        assign sample_entry_last[entry] = last;
        assign sample_entry_texture[entry] = texture;
        assign sample_entry_u[entry] = u;
        assign sample_entry_v[entry] = v;
        assign sample_entry_lod[entry] = lod;
        assign sample_entry_tag[entry] = tag;
        assign sample_entry_bucket[entry] = bucket;
    end

    // Select the head entry by group: u, v, tag, and LOD with the lane bit in each lane,
    // then the texture in two halves
    always_comb begin
        smp_lane_valid = '0;
        smp_last = 1'b0;
        smp_texture = '0;
        smp_u = '0;
        smp_v = '0;
        smp_lod = '0;
        smp_tag = '0;
        for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
            for (int lane = 0; lane < 4; lane++) begin
                smp_u[16*lane +: 16] |= sample_entry_u[entry][16*lane +: 16] & {16{sample_read[4*lane][entry]}};
                smp_v[16*lane +: 16] |= sample_entry_v[entry][16*lane +: 16] & {16{sample_read[4*lane+1][entry]}};
                smp_tag[12*lane +: 12] |= sample_entry_tag[entry][12*lane +: 12] & {12{sample_read[4*lane+2][entry]}};
                smp_lod[8*lane +: 8] |= sample_entry_lod[entry][8*lane +: 8] & {8{sample_read[4*lane+3][entry]}};
                smp_lane_valid[lane] |= sample_entry_lanes[entry][lane] & sample_read[4*lane+3][entry];
            end
            smp_texture[7:0] |= sample_entry_texture[entry][7:0] & {8{sample_read[SAMPLE_TEXTURE_GROUP][entry]}};
            smp_last |= sample_entry_last[entry] & sample_read[SAMPLE_TEXTURE_GROUP][entry];
            smp_texture[15:8] |= sample_entry_texture[entry][15:8] & {8{sample_read[SAMPLE_TEXTURE_GROUP+1][entry]}};
        end
    end

    // ------------------------------------------------------------------
    // Spill output stage

    // Two full entries can leave in two cycles in a row. The reservation and the read's
    // latency keep a third beat at least three cycles behind the first.
    localparam int SPILL_ENTRIES = 2;
    localparam int SPILL_PARTS = 5;
    localparam int SPILL_PART_BITS = 13;

    logic [SPILL_ENTRIES-1:0] spill_full;
    logic [SPILL_ENTRIES-1:0] spill_write;
    logic [SPILL_ENTRIES-1:0] spill_head;
    logic [SPILL_ENTRIES-1:0] spill_head_next;
    logic [3:0][SPILL_PARTS-1:0][SPILL_ENTRIES-1:0] spill_read;
    logic                     spill_land;
    logic                     spill_transfer;
    logic [1:0]               spill_reserved_kept;
    logic [1:0]               spill_reserved_sent;

    logic [3:0]   spill_entry_lanes [SPILL_ENTRIES];
    logic [255:0] spill_entry_record [SPILL_ENTRIES];

    assign spill_land = landing_valid & landing_spill;
    assign spill_valid = (|spill_full) & rst_n;
    assign spill_transfer = spill_valid & spill_ready;
    assign spill_head_next = spill_transfer ? {spill_head[0], spill_head[1]} : spill_head;

    // Count reservations both ways, so that spill_ready only selects
    assign spill_reserved_kept = spill_reserved + 2'(spill_fire);
    assign spill_reserved_sent = spill_reserved_kept - 2'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_full <= '0;
            spill_write <= SPILL_ENTRIES'(1);
            spill_head <= SPILL_ENTRIES'(1);
            spill_read <= {(4 * SPILL_PARTS){SPILL_ENTRIES'(1)}};
            spill_reserved <= '0;
        end else begin
            spill_full <= (spill_full & ~(spill_head & {SPILL_ENTRIES{spill_transfer}}))
                | (spill_write & {SPILL_ENTRIES{spill_land}});
            if (spill_land) begin
                spill_write <= {spill_write[0], spill_write[1]};
            end
            spill_head <= spill_head_next;
            spill_read <= {(4 * SPILL_PARTS){spill_head_next}};
            spill_reserved <= spill_transfer ? spill_reserved_sent : spill_reserved_kept;
        end
    end

    for (genvar entry = 0; entry < SPILL_ENTRIES; entry++) begin : g_spill_entry
        logic [3:0]   lanes;
        logic [255:0] record;
        logic         entry_clk;

        clock_gate u_gate_entry (
            .clk        (clk),
            .enable     ((spill_land & spill_write[entry]) | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                lanes <= 4'b0000;
            end else begin
                lanes <= landing_lanes;
            end
        end

        always_ff @(posedge entry_clk) begin
            record <= read_data;
        end

        assign spill_entry_lanes[entry] = lanes;
        assign spill_entry_record[entry] = record;
    end

    // Select the head entry in five parts a lane, the lane bit in the last
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            logic [64:0] held;
            logic [64:0] chosen;
            chosen = '0;
            for (int entry = 0; entry < SPILL_ENTRIES; entry++) begin
                held = {spill_entry_lanes[entry][lane], spill_entry_record[entry][64*lane +: 64]};
                for (int part = 0; part < SPILL_PARTS; part++) begin
                    chosen[SPILL_PART_BITS*part +: SPILL_PART_BITS] |= held[SPILL_PART_BITS*part +: SPILL_PART_BITS]
                        & {SPILL_PART_BITS{spill_read[lane][part][entry]}};
                end
            end
            spill_record[64*lane +: 64] = chosen[63:0];
            spill_lane_valid[lane] = chosen[64];
        end
    end

    // ------------------------------------------------------------------
    // Buckets with a batch open in D0 to D3 or a spill in progress

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            bucket_busy[bucket] = (queue_valid[0] & (queue_bucket[0] == BUCKET_BITS'(bucket)))
                | (queue_valid[1] & (queue_bucket[1] == BUCKET_BITS'(bucket)))
                | (sample_land & (landing_bucket == BUCKET_BITS'(bucket)))
                | (spilling & (spill_bucket == BUCKET_BITS'(bucket)));
            for (int entry = 0; entry < SAMPLE_ENTRIES; entry++) begin
                bucket_busy[bucket] |= sample_full[entry] & (sample_entry_bucket[entry] == BUCKET_BITS'(bucket));
            end
        end
    end

    // ------------------------------------------------------------------
    // Spill episodes

    logic [3:0]             low_lanes;
    logic [1:0]             low_lane;
    logic [1:0]             scan_lane;
    logic [BUCKET_BITS-1:0] scan_index;
    logic [8:0]             scan_size;
    logic [8:0]             best_size;
    logic                   scan_usable;
    logic [7:0]             scan_available;
    logic                   scan_head_offset;
    logic                   scan_tail_offset;
    logic                   best_busy;
    logic [7:0]             need_pages;

    // Lanes below the low-water mark
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_lanes <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                low_lanes[lane] <= free_pages[8*lane +: 8] < low_mark;
            end
        end
    end

    always_comb begin
        low_lane = 2'd0;
        for (int lane = 3; lane >= 0; lane--) begin
            if (low_lanes[lane]) begin
                low_lane = 2'(lane);
            end
        end
    end

    // Sample one bucket a cycle in the low lane, and compare it a cycle later.
    // Select the lane first, then the bucket, which is the cheaper order.
    always_comb begin
        scan_available = '0;
        scan_head_offset = 1'b0;
        scan_tail_offset = 1'b0;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            scan_available = scan_available
                | ((scan_index == BUCKET_BITS'(bucket)) ? available[bucket][scan_lane] : '0);
            scan_head_offset = scan_head_offset
                | ((scan_index == BUCKET_BITS'(bucket)) & head_offset[scan_lane][bucket]);
            scan_tail_offset = scan_tail_offset
                | ((scan_index == BUCKET_BITS'(bucket)) & tail_offset[scan_lane][bucket]);
        end
    end

    logic                   probe_valid;
    logic [BUCKET_BITS-1:0] probe_index;
    logic [1:0]             probe_lane;
    logic [7:0]             probe_available;
    logic                   probe_head_offset;
    logic                   probe_tail_offset;
    logic                   probe_unseen;
    logic                   probe_busy;

    always_ff @(posedge clk) begin
        probe_index <= scan_index;
        probe_lane <= scan_lane;
        probe_available <= scan_available;
        probe_head_offset <= scan_head_offset;
        probe_tail_offset <= scan_tail_offset;
        probe_unseen <= visible_valid[scan_lane] & (visible_bucket[scan_lane] == scan_index);
        probe_busy <= (scan_index < NUM_BUCKETS) & bucket_busy[scan_index];
    end

    // Twice the whole pages: a list keeps its last full page while its tail page is empty
    assign scan_size = 9'(probe_available) + 9'(probe_head_offset) + 9'(probe_tail_offset) - 9'd2;
    assign best_busy = (best_bucket < NUM_BUCKETS) & bucket_busy[best_bucket];
    assign scan_usable = probe_valid & ~probe_busy & ~scan_size[8] & (scan_size[7:1] != 7'd0)
        & (~best_valid | (scan_size > best_size));

    // Free pages of the triggering lane at the choice
    logic [7:0] scan_free;
    logic       lane_recovered;

    assign scan_free = free_pages[8*scan_lane +: 8];
    assign lane_recovered = scan_free >= high_mark;

    // Sizing values of the chosen bucket
    logic [3:0][8:0] size_total;
    logic [3:0]      size_head_offset;
    logic [3:0]      size_tail_offset;
    logic [3:0][8:0] size_double;
    logic [3:0][7:0] size_pages;
    logic [3:0][7:0] size_records;

    // Move whole pages, at most the pages needed, less a head record already gone.
    // The last full page stays while the tail page is empty, so a list never loses
    // its last record to a spill. A record made visible this cycle is counted.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            size_double[lane] = size_total[lane] + 9'(size_head_offset[lane])
                + 9'(size_tail_offset[lane]) - 9'd2;
            size_pages[lane] = size_double[lane][8] ? 8'd0 : size_double[lane][8:1];
            if (size_pages[lane] > need_pages) begin
                size_pages[lane] = need_pages;
            end
            size_records[lane] = (size_pages[lane] == 8'd0) ? 8'd0
                : (size_pages[lane] << 1) - 8'(size_head_offset[lane]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spill_state <= SPILL_IDLE;
            best_valid <= 1'b0;
            probe_valid <= 1'b0;
            spill_left <= '0;
        end else begin
            probe_valid <= 1'b0;
            case (spill_state)
                SPILL_IDLE: begin
                    if (|low_lanes) begin
                        spill_state <= SPILL_SCAN;
                        scan_lane <= low_lane;
                        scan_index <= '0;
                        best_valid <= 1'b0;
                    end
                end
                SPILL_SCAN: begin
                    probe_valid <= 1'b1;
                    if (scan_usable) begin
                        best_valid <= 1'b1;
                        best_bucket <= probe_index;
                        best_size <= scan_size;
                    end
                    if (scan_index != BUCKET_BITS'(NUM_BUCKETS - 1)) begin
                        scan_index <= scan_index + BUCKET_BITS'(1);
                    end
                    if (probe_valid && probe_index == BUCKET_BITS'(NUM_BUCKETS - 1)) begin
                        spill_state <= SPILL_CHOOSE;
                        probe_valid <= 1'b0;
                    end
                end
                // Choose a cycle after the scan, so that D0 has stopped picking the bucket.
                // End here if the drain has meanwhile brought the lane up to the high mark,
                // because measuring a bucket that moves nothing would keep D0 off it.
                SPILL_CHOOSE: begin
                    scan_index <= '0;
                    best_valid <= 1'b0;
                    if (best_valid && !best_busy) begin
                        if (lane_recovered) begin
                            spill_state <= SPILL_IDLE;
                        end else begin
                            spill_state <= SPILL_MEASURE;
                            spill_bucket <= best_bucket;
                            scan_index <= best_bucket;
                            scan_lane <= 2'd0;
                            need_pages <= high_mark - scan_free;
                        end
                    end else if (|low_lanes) begin
                        spill_state <= SPILL_SCAN;
                        scan_lane <= low_lane;
                    end else begin
                        spill_state <= SPILL_IDLE;
                    end
                end
                // Measure one lane a cycle through the scan selector
                SPILL_MEASURE: begin
                    probe_valid <= 1'b1;
                    scan_lane <= scan_lane + 2'd1;
                    if (probe_valid) begin
                        size_total[probe_lane] <= 9'(probe_available) + 9'(probe_unseen);
                        size_head_offset[probe_lane] <= probe_head_offset;
                        size_tail_offset[probe_lane] <= probe_tail_offset;
                        if (probe_lane == 2'd3) begin
                            spill_state <= SPILL_SIZE;
                            probe_valid <= 1'b0;
                        end
                    end
                end
                SPILL_SIZE: begin
                    spill_left <= size_records;
                    spill_state <= (size_records != '0) ? SPILL_ACTIVE : SPILL_IDLE;
                end
                SPILL_ACTIVE: begin
                    for (int lane = 0; lane < 4; lane++) begin
                        if (spill_fire && spill_lanes[lane]) begin
                            spill_left[lane] <= spill_left[lane] - 8'd1;
                        end
                    end
                    // End once the last spill beat has left, so that no later record of the
                    // bucket can pass it at the sample port
                    if (!(|spill_lanes) && spill_reserved == 2'd0) begin
                        spill_state <= SPILL_IDLE;
                    end
                end
                default: begin
                    spill_state <= SPILL_IDLE;
                end
            endcase
        end
    end

    assign spilling = (spill_state == SPILL_MEASURE) | (spill_state == SPILL_SIZE)
        | (spill_state == SPILL_ACTIVE);

    // ------------------------------------------------------------------
    // Counter events, one cycle late

    logic [2:0] samples_sent;
    logic [2:0] records_spilled;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            samples_sent <= '0;
            records_spilled <= '0;
        end else begin
            samples_sent <= sample_transfer
                ? 3'(smp_lane_valid[0]) + 3'(smp_lane_valid[1]) + 3'(smp_lane_valid[2]) + 3'(smp_lane_valid[3])
                : 3'd0;
            records_spilled <= spill_transfer
                ? 3'(spill_lane_valid[0]) + 3'(spill_lane_valid[1])
                  + 3'(spill_lane_valid[2]) + 3'(spill_lane_valid[3])
                : 3'd0;
        end
    end

    assign count_samples_out = samples_sent;
    assign count_spill_records = records_spilled;

`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    // Judge nothing before the first reset has acted, since the start state is random
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check batches at the sample port
    logic        batch_open;
    logic [15:0] batch_texture;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            batch_open <= 1'b0;
        end else if (sample_transfer) begin
            batch_open <= ~smp_last;
            batch_texture <= smp_texture;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(sample_transfer && batch_open && smp_texture != batch_texture))
                else $error("drain_scheduler: batch changes texture from %h to %h without smp_last",
                            batch_texture, smp_texture);
            assert (!(smp_valid && smp_lane_valid == 4'b0000))
                else $error("drain_scheduler: sample beat without lanes");
            if (sample_land) begin
                for (int lane = 0; lane < 4; lane++) begin
                    assert (!(landing_lanes[lane] && read_data[64*lane+48 +: 16] != landing_texture))
                        else $error("drain_scheduler: lane %0d of a beat holds another texture", lane);
                end
            end
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                assert (nonzero[bucket] == (available[bucket] != '0))
                    else $error("drain_scheduler: non-empty flag of bucket %0d is wrong", bucket);
            end
            assert (!(free_valid && nonzero[free_bucket]))
                else $error("drain_scheduler: bucket %0d freed with records available", free_bucket);
            assert (!(spill_fire && spill_state != SPILL_ACTIVE))
                else $error("drain_scheduler: spill beat outside an episode");
            assert (sample_reserved <= 3'd3 && !(sample_land && (sample_full & sample_write) != '0))
                else $error("drain_scheduler: sample beat lands on a full entry");
            assert (!(spill_land && (spill_full & spill_write) != '0))
                else $error("drain_scheduler: spill beat lands on a full entry");
        end
        if (!rst_n) begin
            assert (!(smp_valid && smp_ready) && !(spill_valid && spill_ready))
                else $error("drain_scheduler: handshake while the core is in reset");
        end
    end
`endif

endmodule
