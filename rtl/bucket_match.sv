// Bucket match and allocation

module bucket_match #(
    parameter int  NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_enable,

    // beat from A0
    input  logic                        beat_valid,
    input  logic [3:0]                  beat_lane_valid,
    input  logic [255:0]                beat_record,
    output logic                        beat_accept,

    // A2 result into A3
    output logic [3:0]                  append_valid,
    output logic [3:0][BUCKET_BITS-1:0] append_bucket,
    output logic [255:0]                append_record,

    // bucket life
    input  logic [NUM_BUCKETS-1:0]      bucket_empty,
    input  logic [NUM_BUCKETS-1:0]      bucket_busy,
    output logic [3:0]                  alloc_valid,
    output logic [3:0][BUCKET_BITS-1:0] alloc_bucket,
    output logic [3:0][3:0]             alloc_weight_index,
    output logic                        free_valid,
    output logic [BUCKET_BITS-1:0]      free_bucket,
    output logic [5:0]                  buckets_in_use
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

    // Keep only the highest set bit
    function automatic logic [NUM_BUCKETS-1:0] highest_one(logic [NUM_BUCKETS-1:0] bits);
        logic [NUM_BUCKETS-1:0] result;
        result = bits;
        for (int distance = 1; distance < NUM_BUCKETS; distance = distance * 2) begin
            result = result | (result >> distance);
        end
        return bits & ~(result >> 1);
    endfunction

    // Bucket state
    logic [NUM_BUCKETS-1:0]       bucket_open;
    logic [NUM_BUCKETS-1:0]       bucket_free;
    logic [15:0]                  bucket_key [NUM_BUCKETS];
    logic                         closing_valid;
    logic                         closing_freed;
    logic [BUCKET_BITS-1:0]       closing_bucket;
    logic [15:0]                  closing_key;

    // Reserved buckets for allocation, kept packed from slot 0
    logic [3:0][BUCKET_BITS-1:0]  reserve_bucket;

    // A1 result register
    logic [3:0]                   a1_valid;
    logic [255:0]                 a1_record;
    logic [3:0]                   a1_hit;
    logic [3:0][BUCKET_BITS-1:0]  a1_hit_bucket;
    logic [3:0]                   a1_closing;
    logic [BUCKET_BITS-1:0]       a1_closing_bucket;
    logic [3:0]                   a1_previous;
    logic [3:0][1:0]              a1_previous_lane;
    logic [3:0][1:0]              a1_leader;

    // A2 result register
    logic [3:0]                   a2_valid;
    logic [3:0][BUCKET_BITS-1:0]  a2_bucket;
    logic [255:0]                 a2_record;

    logic [3:0][15:0]             beat_texture;
    logic [3:0][15:0]             a1_texture;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            beat_texture[lane] = beat_record[64*lane+48 +: 16];
            a1_texture[lane] = a1_record[64*lane+48 +: 16];
        end
    end

    // ------------------------------------------------------------------
    // A1: compare keys

    logic [NUM_BUCKETS-1:0]          match_enable;
    logic [3:0][NUM_BUCKETS-1:0]     hit_vector;
    logic [3:0]                      hit;
    logic [3:0][BUCKET_BITS-1:0]     hit_bucket;
    logic [3:0]                      closing_match;
    logic [3:0]                      previous_match;
    logic [3:0][1:0]                 previous_lane;
    logic [3:0][1:0]                 leader;

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            match_enable[bucket] = bucket_open[bucket]
                & ~(closing_valid & (closing_bucket == BUCKET_BITS'(bucket)));
        end
    end

    // One open bucket at most holds a texture, so an OR of the indices encodes the hit
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            hit_bucket[lane] = '0;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                hit_vector[lane][bucket] = match_enable[bucket]
                    & (bucket_key[bucket] == beat_texture[lane]);
                hit_bucket[lane] |=
                    hit_vector[lane][bucket] ? BUCKET_BITS'(bucket) : '0;
            end
            hit[lane] = |hit_vector[lane];
            closing_match[lane] = closing_valid & (closing_key == beat_texture[lane]);
        end
    end

    // Compare with the beat now in A2, which may be allocating
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            previous_match[lane] = 1'b0;
            previous_lane[lane] = 2'd0;
            for (int other = 3; other >= 0; other--) begin
                if (a1_valid[other] && a1_texture[other] == beat_texture[lane]) begin
                    previous_match[lane] = 1'b1;
                    previous_lane[lane] = 2'(other);
                end
            end
        end
    end

    // Group lanes of one texture under the lowest lane
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            leader[lane] = 2'(lane);
            for (int other = lane - 1; other >= 0; other--) begin
                if (beat_lane_valid[other] && beat_texture[other] == beat_texture[lane]) begin
                    leader[lane] = 2'(other);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // A2: resolve and allocate

    logic [3:0]                   resolved;
    logic [3:0][BUCKET_BITS-1:0]  resolved_bucket;
    logic [3:0]                   allocating;
    logic [3:0][1:0]              allocation_rank;
    logic [2:0]                   allocation_count;
    logic [2:0]                   reserve_count;
    logic                         a2_stall;
    logic                         a2_advance;
    logic [3:0][BUCKET_BITS-1:0]  final_bucket;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            resolved[lane] = 1'b1;
            resolved_bucket[lane] = a1_hit_bucket[lane];
            if (a1_previous[lane]) begin
                resolved_bucket[lane] = a2_bucket[a1_previous_lane[lane]];
            end else if (a1_hit[lane]) begin
                resolved_bucket[lane] = a1_hit_bucket[lane];
            end else if (a1_closing[lane] && !closing_freed) begin
                resolved_bucket[lane] = a1_closing_bucket;
            end else begin
                resolved[lane] = 1'b0;
            end
        end
    end

    // Rank the lanes that lead a missing texture
    always_comb begin
        allocation_count = 3'd0;
        for (int lane = 0; lane < 4; lane++) begin
            allocating[lane] = a1_valid[lane] & ~resolved[lane] & (a1_leader[lane] == 2'(lane));
            allocation_rank[lane] = allocation_count[1:0];
            allocation_count = allocation_count + 3'(allocating[lane]);
        end
    end


    // Wait for enough reserved buckets when every bucket is in use
    assign a2_stall = (|a1_valid) & (allocation_count > reserve_count);
    assign a2_advance = ~a2_stall;
    assign beat_accept = a2_advance;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (resolved[a1_leader[lane]]) begin
                final_bucket[lane] = resolved_bucket[lane];
            end else begin
                final_bucket[lane] = reserve_bucket[allocation_rank[a1_leader[lane]]];
            end
        end
    end

    // Texture of each allocation slot
    logic [3:0][15:0] slot_texture;

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            alloc_valid[slot] = 1'b0;
            alloc_bucket[slot] = reserve_bucket[slot];
            slot_texture[slot] = a1_texture[0];
            for (int lane = 0; lane < 4; lane++) begin
                if (allocating[lane] && allocation_rank[lane] == 2'(slot)) begin
                    alloc_valid[slot] = a2_advance;
                    slot_texture[slot] = a1_texture[lane];
                end
            end
            alloc_weight_index[slot] = slot_texture[slot][3:0];
        end
    end

    // ------------------------------------------------------------------
    // A1 and A2 registers

    logic a1_clk;
    logic a2_clk;

    clock_gate u_gate_a1 (
        .clk        (clk),
        .enable     ((a2_advance & (beat_valid | (|a1_valid))) | a2_stall | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (a1_clk)
    );

    always_ff @(posedge a1_clk) begin
        if (!rst_n) begin
            a1_valid <= '0;
        end else if (a2_advance) begin
            a1_valid <= beat_valid ? beat_lane_valid : 4'b0000;
            a1_record <= beat_record;
            a1_hit <= hit;
            a1_hit_bucket <= hit_bucket;
            a1_closing <= closing_match;
            a1_closing_bucket <= closing_bucket;
            a1_previous <= previous_match;
            a1_previous_lane <= previous_lane;
            a1_leader <= leader;
        end else begin
            // Keep the resolution of a stalled beat, because A2 moves on under it
            a1_hit <= resolved;
            a1_hit_bucket <= resolved_bucket;
            a1_closing <= '0;
            a1_previous <= '0;
        end
    end

    clock_gate u_gate_a2 (
        .clk        (clk),
        .enable     ((|a1_valid) | (|a2_valid) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (a2_clk)
    );

    always_ff @(posedge a2_clk) begin
        if (!rst_n) begin
            a2_valid <= '0;
        end else begin
            a2_valid <= a2_advance ? a1_valid : 4'b0000;
            a2_bucket <= final_bucket;
            a2_record <= a1_record;
        end
    end

    assign append_valid = a2_valid;
    assign append_bucket = a2_bucket;
    assign append_record = a2_record;

    // ------------------------------------------------------------------
    // Close and free

    logic [NUM_BUCKETS-1:0] referenced;
    logic [NUM_BUCKETS-1:0] close_candidate;
    logic [NUM_BUCKETS-1:0] close_first;
    logic                   close_start;
    logic [BUCKET_BITS-1:0] close_bucket;
    logic                   free_now;

    // A lane of A2 that matched the beat in A3 refers to a bucket that A3 holds already
    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            referenced[bucket] = (|(a1_valid & a1_closing)) & (a1_closing_bucket == BUCKET_BITS'(bucket));
            for (int lane = 0; lane < 4; lane++) begin
                referenced[bucket] = referenced[bucket]
                    | (a1_valid[lane] & a1_hit[lane] & (a1_hit_bucket[lane] == BUCKET_BITS'(bucket)))
                    | (a2_valid[lane] & (a2_bucket[lane] == BUCKET_BITS'(bucket)));
            end
        end
    end

    // Mark one empty bucket closing a cycle
    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            close_candidate[bucket] = bucket_open[bucket] & bucket_empty[bucket]
                & ~bucket_busy[bucket] & ~referenced[bucket]
                & ~(closing_valid & (closing_bucket == BUCKET_BITS'(bucket)));
        end
        close_first = lowest_one(close_candidate);
        close_bucket = '0;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            close_bucket = close_bucket | (close_first[bucket] ? BUCKET_BITS'(bucket) : '0);
        end
        close_start = |close_candidate;
    end

    // Free the closing bucket a cycle later unless a record in A2 or A3 still refers to it
    // Guard the index, which can exceed the last bucket in an unreset state when the
    // bucket count is not a power of two
    assign free_now = closing_valid & (closing_bucket < NUM_BUCKETS) & bucket_empty[closing_bucket]
        & ~referenced[closing_bucket];
    assign free_valid = free_now;
    assign free_bucket = closing_bucket;

    // Remember whether the closing bucket was freed, for a lane that matched its key
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            closing_valid <= 1'b0;
            closing_freed <= 1'b0;
        end else begin
            closing_valid <= close_start;
            closing_freed <= free_now;
        end
    end

    logic closing_clk;

    clock_gate u_gate_closing (
        .clk        (clk),
        .enable     (close_start | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (closing_clk)
    );

    // Select the key by the one-hot candidate, which is shorter than through the index
    logic [15:0] close_key;

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            logic [NUM_BUCKETS-1:0] terms;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                terms[bucket] = close_first[bucket] & bucket_key[bucket][position];
            end
            close_key[position] = |terms;
        end
    end

    always_ff @(posedge closing_clk) begin
        closing_bucket <= close_bucket;
        closing_key <= close_key;
    end

    // ------------------------------------------------------------------
    // Reserve list

    logic [NUM_BUCKETS-1:0] free_vector;
    logic [NUM_BUCKETS-1:0] lowest_free;
    logic [NUM_BUCKETS-1:0] highest_free;
    logic [BUCKET_BITS-1:0] lowest_bucket;
    logic [BUCKET_BITS-1:0] highest_bucket;
    logic                   lowest_found;
    logic                   highest_found;
    logic [2:0]             used_count;
    logic [2:0]             kept_count;
    logic [3:0][BUCKET_BITS-1:0] reserve_bucket_next;
    logic                   take_lowest;
    logic                   take_highest;

    assign free_vector = bucket_free;

    // Find the lowest and the highest free bucket, two a cycle at most
    always_comb begin
        lowest_free = lowest_one(free_vector);
        highest_free = highest_one(free_vector);
        lowest_bucket = '0;
        highest_bucket = '0;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            lowest_bucket = lowest_bucket | (lowest_free[bucket] ? BUCKET_BITS'(bucket) : '0);
            highest_bucket = highest_bucket | (highest_free[bucket] ? BUCKET_BITS'(bucket) : '0);
        end
        lowest_found = |free_vector;
        highest_found = lowest_found & (highest_free != lowest_free);
    end

    assign take_lowest = lowest_found & (reserve_count < 3'd4);
    assign take_highest = highest_found & (reserve_count < 3'd3);
    assign used_count = a2_advance ? allocation_count : 3'd0;
    assign kept_count = reserve_count - used_count;

    // Shift out the used slots and append the new finds
    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            reserve_bucket_next[slot] = reserve_bucket[slot];
            if (3'(slot) < kept_count) begin
                reserve_bucket_next[slot] = reserve_bucket[2'(3'(slot) + used_count)];
            end else if (3'(slot) == kept_count && take_lowest) begin
                reserve_bucket_next[slot] = lowest_bucket;
            end else if (3'(slot) == kept_count + 3'd1 && take_highest) begin
                reserve_bucket_next[slot] = highest_bucket;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve_bucket <= '0;
            reserve_count <= '0;
        end else begin
            reserve_bucket <= reserve_bucket_next;
            reserve_count <= kept_count + 3'(take_lowest) + 3'(take_highest);
        end
    end

    // ------------------------------------------------------------------
    // Bucket flags and keys

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bucket_open <= '0;
            bucket_free <= '1;
        end else begin
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                if (take_lowest && lowest_free[bucket]) begin
                    bucket_free[bucket] <= 1'b0;
                end
                if (take_highest && highest_free[bucket]) begin
                    bucket_free[bucket] <= 1'b0;
                end
                for (int slot = 0; slot < 4; slot++) begin
                    if (alloc_valid[slot] && alloc_bucket[slot] == BUCKET_BITS'(bucket)) begin
                        bucket_open[bucket] <= 1'b1;
                    end
                end
                if (free_now && closing_bucket == BUCKET_BITS'(bucket)) begin
                    bucket_open[bucket] <= 1'b0;
                    bucket_free[bucket] <= 1'b1;
                end
            end
        end
    end

    for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_key
        logic [3:0] slot_hit;
        logic       key_clk;

        always_comb begin
            for (int slot = 0; slot < 4; slot++) begin
                slot_hit[slot] = alloc_valid[slot] & (alloc_bucket[slot] == BUCKET_BITS'(bucket));
            end
        end

        logic [15:0] key;

        clock_gate u_gate_key (
            .clk        (clk),
            .enable     ((|slot_hit) | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (key_clk)
        );

        always_ff @(posedge key_clk) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (slot_hit[slot]) begin
                    key <= slot_texture[slot];
                end
            end
        end

        assign bucket_key[bucket] = key;
    end

    // Count buckets in use for the status register
    logic [5:0] open_count;

    always_comb begin
        open_count = '0;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            open_count = open_count + 6'(bucket_open[bucket]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buckets_in_use <= '0;
        end else begin
            buckets_in_use <= open_count;
        end
    end

`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    // Judge nothing before the first reset has acted, since the start state is random
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check that no texture has two open buckets and no bucket is freed with a record
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            for (int first = 0; first < NUM_BUCKETS; first++) begin
                for (int second = first + 1; second < NUM_BUCKETS; second++) begin
                    assert (!(bucket_open[first] && bucket_open[second]
                              && bucket_key[first] == bucket_key[second]))
                        else $error("bucket_match: buckets %0d and %0d both hold texture %h",
                                    first, second, bucket_key[first]);
                end
            end
            assert (!(free_now && !bucket_empty[closing_bucket]))
                else $error("bucket_match: bucket %0d freed with a record inside", closing_bucket);
            for (int lane = 0; lane < 4; lane++) begin
                assert (!(a2_valid[lane] && !bucket_open[a2_bucket[lane]]))
                    else $error("bucket_match: lane %0d appends to bucket %0d, which is not open",
                                lane, a2_bucket[lane]);
            end
        end
    end
`endif

endmodule
