// Spill accounting of one bucket

module drain_scheduler_spill_invariant #(
    parameter int  NUM_BUCKETS = 32,
    parameter int  WATCHED     = 14,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic [3:0][7:0]             count,
    input  logic [3:0][8:0]             held,
    input  logic [2:0]                  spill_state,
    input  logic [BUCKET_BITS-1:0]      spill_bucket,
    input  logic [3:0][7:0]             spill_left,
    input  logic [3:0]                  spill_taken,
    input  logic [3:0][8:0]             size_total,
    input  logic                        probe_valid,
    input  logic [1:0]                  probe_lane,
    input  logic [BUCKET_BITS-1:0]      probe_index,
    input  logic [7:0]                  probe_available,
    input  logic                        probe_unseen,
    input  logic [1:0]                  scan_lane,
    input  logic [BUCKET_BITS-1:0]      scan_index,
    input  logic [NUM_BUCKETS-1:0]      blocked,
    input  logic [NUM_BUCKETS-1:0]      aged_head,
    input  logic [1:0]                  queue_valid,
    input  logic [1:0][BUCKET_BITS-1:0] queue_bucket,
    input  logic [1:0][3:0][3:0]        queue_left,
    output logic                        holds
);

    // Codes of spill_state_t
    localparam logic [2:0] MEASURE = 3'd3;
    localparam logic [2:0] SIZE    = 3'd4;
    localparam logic [2:0] ACTIVE  = 3'd5;

    logic            spilling;
    logic            watched;
    logic [3:0]      taken;
    logic [3:0][9:0] claimed;

    // Clauses, each kept for reading a trace
    (* keep *) logic accounted;
    (* keep *) logic queue_packed;
    (* keep *) logic aged_one_hot;
    (* keep *) logic taken_in_episode;
    (* keep *) logic held_away;
    (* keep *) logic measured;
    (* keep *) logic sized;
    (* keep *) logic left_behind;

    assign spilling = (spill_state == MEASURE) | (spill_state == SIZE) | (spill_state == ACTIVE);
    assign watched = spill_bucket == BUCKET_BITS'(WATCHED);

    // Records of the bucket claimed by batches in the pick queue
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            taken[lane] = spill_taken[lane] & watched;
            claimed[lane] = '0;
            for (int entry = 0; entry < 2; entry++) begin
                if (queue_valid[entry] && queue_bucket[entry] == BUCKET_BITS'(WATCHED)) begin
                    claimed[lane] = claimed[lane] + 10'(queue_left[entry][lane]);
                end
            end
        end
    end

    // Count each visible record once: available, claimed, or spilled and not yet
    // taken off the count
    always_comb begin
        accounted = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            accounted &= 10'(count[lane]) + claimed[lane] == 10'(held[lane]) + 10'(taken[lane]);
        end
    end

    // Check the pick queue and the one-hot aged head, which keep picks to eligible buckets
    assign queue_packed = queue_valid[0] | ~queue_valid[1];
    assign aged_one_hot = (aged_head & (aged_head - NUM_BUCKETS'(1))) == '0;

    // Check that an episode holds its bucket away from D0
    assign taken_in_episode = (spill_taken == 4'b0000) | (spill_state == ACTIVE);
    assign held_away = ~(spilling & watched) | (blocked[WATCHED]
        & ((spill_state != MEASURE) | (scan_index == spill_bucket)));

    // Check that a measured lane never holds fewer records than were measured
    always_comb begin
        measured = 1'b1;
        if (watched && spill_state == MEASURE) begin
            if (!probe_valid) begin
                measured = scan_lane == 2'd0;
            end else begin
                measured &= 2'(probe_lane + 2'd1) == scan_lane;
                measured &= probe_index == spill_bucket;
                measured &= 9'(probe_available) + 9'(probe_unseen) <= 9'(count[probe_lane]);
                for (int lane = 0; lane < 4; lane++) begin
                    if (2'(lane) < probe_lane) begin
                        measured &= size_total[lane] <= 9'(count[lane]);
                    end
                end
            end
        end
    end

    always_comb begin
        sized = 1'b1;
        if (watched && spill_state == SIZE) begin
            for (int lane = 0; lane < 4; lane++) begin
                sized &= size_total[lane] <= 9'(count[lane]);
            end
        end
    end

    // Check that the spill leaves a record in every lane it takes from
    always_comb begin
        left_behind = 1'b1;
        if (watched && spill_state == ACTIVE) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (spill_left[lane] != 8'd0 || taken[lane]) begin
                    left_behind &= 10'(count[lane]) > 10'(spill_left[lane]) + 10'(taken[lane]);
                end
            end
        end
    end

    assign holds = accounted & queue_packed & aged_one_hot & taken_in_episode & held_away
        & measured & sized & left_behind;

endmodule
