// RTL probes

// Register-file clock, pulsing only for a read or a write
module regfile_clock_check
    import sq_bench_pkg::*;
(
    input logic rclk,
    input logic wclk,
    input logic ren_in,
    input logic wen_in
);

    initial begin
        probe_gates++;
    end

    // Both clock pins share one gated clock, so either edge may come first
    always @(posedge rclk or posedge wclk) begin
        if (probe_core_live) begin
            probe_gate_pulses++;
            if (ren_in !== 1'b1 && wen_in !== 1'b1) begin
                fail($sformatf("%m: gated clock pulsed in cycle %0d with no read and no write", bench_cycle));
            end
        end
    end

endmodule

// Bucket close and free against the records in flight
module bucket_close_check
    import sq_bench_pkg::*;
#(
    parameter int NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input logic                        clk,
    input logic                        rst_n,
    input logic                        beat_valid,
    input logic                        beat_accept,
    input logic [3:0]                  beat_lane_valid,
    input logic [3:0][15:0]            beat_texture,
    input logic [3:0]                  a1_valid,
    input logic [3:0]                  a1_hit,
    input logic [3:0][BUCKET_BITS-1:0] a1_hit_bucket,
    input logic [3:0]                  a2_valid,
    input logic [3:0][BUCKET_BITS-1:0] a2_bucket,
    input logic [NUM_BUCKETS-1:0]      bucket_open,
    input logic [NUM_BUCKETS-1:0]      bucket_empty,
    input logic [15:0]                 bucket_key [NUM_BUCKETS],
    input logic                        close_start,
    input logic [BUCKET_BITS-1:0]      close_bucket,
    input logic                        closing_valid,
    input logic [BUCKET_BITS-1:0]      closing_bucket,
    input logic                        free_valid,
    input logic [BUCKET_BITS-1:0]      free_bucket
);

    int     step = 0;
    longint mark_cycle = 0;
    int     mark_bucket = 0;
    bit     compared;

    initial begin
        probe_buckets++;
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin

            // Check one open bucket per texture
            for (int first = 0; first < NUM_BUCKETS; first++) begin
                for (int second = first + 1; second < NUM_BUCKETS; second++) begin
                    if (bucket_open[first] && bucket_open[second] && bucket_key[first] == bucket_key[second]) begin
                        fail($sformatf("buckets %0d and %0d both open for texture %h in cycle %0d",
                            first, second, bucket_key[first], bench_cycle));
                    end
                end
            end

            // Check that a freed bucket holds no record, queued or in A1 to A3
            if (free_valid) begin
                if (!bucket_empty[free_bucket]) begin
                    fail($sformatf("bucket %0d freed in cycle %0d with records queued", free_bucket, bench_cycle));
                end
                for (int lane = 0; lane < 4; lane++) begin
                    if ((a1_valid[lane] && a1_hit[lane] && a1_hit_bucket[lane] == free_bucket)
                            || (a2_valid[lane] && a2_bucket[lane] == free_bucket)) begin
                        fail($sformatf("bucket %0d freed in cycle %0d with a record of lane %0d on its way in",
                            free_bucket, bench_cycle, lane));
                    end
                end
            end

            // Note each bucket marked closing while the watched key is compared in A1
            if (key_watch && close_start && bucket_key[close_bucket] == key_texture) begin
                for (int lane = 0; lane < 4; lane++) begin
                    if (beat_valid && beat_accept && beat_lane_valid[lane] && beat_texture[lane] == key_texture) begin
                        probe_key_closed[close_bucket] = 1'b1;
                    end
                end
            end

            // Follow the watched texture through a close: marked closing while
            // compared in A1, then compared again in each of the next two cycles
            compared = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                compared |= beat_valid && beat_accept && beat_lane_valid[lane] && beat_texture[lane] == race_texture;
            end
            if (close_start && bucket_key[close_bucket] == race_texture && compared) begin
                step = 1;
                mark_cycle = bench_cycle;
                mark_bucket = int'(close_bucket);
            end else if (step == 1) begin
                step = compared && closing_valid && int'(closing_bucket) == mark_bucket ? 2 : 0;
            end else if (step == 2) begin
                if (compared) begin
                    race_cycle = mark_cycle;
                    race_bucket = mark_bucket;
                end
                step = 0;
            end
        end else begin
            step = 0;
        end
    end

endmodule

// Link write buffer events, counted a lane each
module link_buffer_count
    import sq_bench_pkg::*;
(
    input logic       clk,
    input logic       rst_n,
    input logic [3:0] link_read,
    input logic [3:0] link_write,
    input logic [3:0] buffer_valid,
    input logic [3:0] incoming_blocked,
    input logic [3:0] buffer_blocked,
    input logic [3:0] merge_incoming,
    input logic [3:0] store_incoming,
    input logic [3:0] pending_valid,
    input logic [3:0] pending_forward,
    input logic [3:0] read_fire,
    input logic [3:0] crossing,
    input logic [3:0] next_forward
);

    bit merged [4];
    bit read_of_merged [4];

    initial begin
        probe_links++;
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (pending_valid[lane] && pending_forward[lane]) begin
                    probe_link_count[LINK_FORWARD][lane]++;
                    if (read_of_merged[lane]) begin
                        probe_link_count[LINK_FORWARD_MERGED][lane]++;
                    end
                end
                probe_link_count[LINK_READ][lane] += longint'(link_read[lane]);
                probe_link_count[LINK_READ_MEETS_WRITE][lane] += longint'(link_write[lane] & incoming_blocked[lane]);
                probe_link_count[LINK_READ_MEETS_BUFFER][lane] += longint'(buffer_valid[lane] & buffer_blocked[lane]);
                probe_link_count[LINK_MERGE][lane] += longint'(merge_incoming[lane]);
                probe_link_count[LINK_SAME_WRITE][lane] += longint'(read_fire[lane] & crossing[lane] & next_forward[lane]);

                // Note whether the entry that a read may take has merged a second write
                read_of_merged[lane] = link_read[lane] && buffer_valid[lane] && merged[lane];
                if (store_incoming[lane]) begin
                    merged[lane] = 1'b0;
                end else if (merge_incoming[lane]) begin
                    merged[lane] = 1'b1;
                end
            end
        end else begin
            merged = '{default: 1'b0};
            read_of_merged = '{default: 1'b0};
        end
    end

endmodule

// Buckets that spill beats take records from, and those left with none available
module spill_empty_count
    import sq_bench_pkg::*;
#(
    parameter int NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input logic                        clk,
    input logic                        rst_n,
    input logic [3:0]                  spill_taken,
    input logic [BUCKET_BITS-1:0]      spill_bucket,
    input logic [NUM_BUCKETS-1:0]      picked,
    input logic [3:0]                  visible_valid,
    input logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    input logic [3:0][7:0]             available [NUM_BUCKETS]
);

    initial begin
        probe_spill_buckets++;
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1 && spill_taken != 4'b0000 && !picked[spill_bucket]) begin
            bit left;
            left = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                left |= visible_valid[lane] && visible_bucket[lane] == spill_bucket;
                left |= available[spill_bucket][lane] != 8'd0
                    && !(spill_taken[lane] && available[spill_bucket][lane] == 8'd1);
            end
            probe_spill_taken[spill_bucket] = 1'b1;
            if (!left) begin
                probe_spill_emptied[spill_bucket] = 1'b1;
            end
        end
    end

endmodule

// Ingest beats into A1 in the order accepted, each with its lanes and records
module ingest_order_check
    import sq_bench_pkg::*;
(
    input logic         clk,
    input logic         rst_n,
    input logic         in_load,
    input logic [3:0]   in_lane_valid,
    input logic [255:0] in_record,
    input logic         refill_load,
    input logic [3:0]   refill_lane_valid,
    input logic [255:0] refill_record,
    input logic         pop_in,
    input logic         pop_refill,
    input logic [3:0]   beat_lane_valid,
    input logic [255:0] beat_record,
    input logic         in_ready,
    input logic         port_valid,
    input logic [3:0]   port_lanes,
    input logic [255:0] port_record,
    input logic         skid_valid,
    input logic [3:0]   skid_lanes,
    input logic [255:0] skid_record
);

    typedef struct {
        logic [3:0]   lanes;
        logic [255:0] record;
        longint       cycle;
    } beat_t;

    beat_t  ingest_beats [$];
    beat_t  refill_beats [$];
    beat_t  waiting;
    bit     moving = 1'b0;
    longint waits = 0;

    // Compare the lanes and the records of the valid lanes with the oldest beat of the port
    function automatic void check_pop(string port, ref beat_t beats [$]);
        beat_t expected;
        if (beats.size() == 0) begin
            fail($sformatf("ingest: a %s beat with lanes %b entered A1 in cycle %0d, but none was accepted",
                port, beat_lane_valid, bench_cycle));
            return;
        end
        expected = beats.pop_front();
        if (beat_lane_valid != expected.lanes) begin
            fail($sformatf("ingest: the %s beat accepted in cycle %0d with lanes %b entered A1 in cycle %0d with lanes %b",
                port, expected.cycle, expected.lanes, bench_cycle, beat_lane_valid));
            return;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (expected.lanes[lane] && beat_record[64*lane +: 64] !== expected.record[64*lane +: 64]) begin
                fail($sformatf("ingest: lane %0d of the %s beat accepted in cycle %0d entered A1 in cycle %0d as %h, not %h",
                    lane, port, expected.cycle, bench_cycle, beat_record[64*lane +: 64],
                    expected.record[64*lane +: 64]));
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if (pop_in) begin
                check_pop("in_*", ingest_beats);
            end
            if (pop_refill) begin
                check_pop("refill_*", refill_beats);
            end
            if (in_load) begin
                ingest_beats.push_back('{in_lane_valid, in_record, bench_cycle});
            end
            if (refill_load) begin
                refill_beats.push_back('{refill_lane_valid, refill_record, bench_cycle});
            end

            // Check that a beat that waited with in_ready high is now in the skid register.
            // A port register that loads on ready alone keeps it there and overwrites it
            // with the pins of a cycle that brings no beat.
            if (moving && (skid_valid !== 1'b1 || skid_lanes !== waiting.lanes || skid_record !== waiting.record)) begin
                fail($sformatf("ingest: the beat with lanes %b that waited in the port register in cycle %0d did not move to the skid register",
                    waiting.lanes, waiting.cycle));
            end
            moving = port_valid && !skid_valid && !pop_in && in_ready;
            if (moving) begin
                waiting = '{port_lanes, port_record, bench_cycle};
                if (!in_load) begin
                    waits++;
                    if (waits == 1) begin
                        $display("ingest check: a beat waits in the port register with in_ready high and no beat arriving, first in cycle %0d",
                            bench_cycle);
                    end
                end
            end
        end else begin
            ingest_beats.delete();
            refill_beats.delete();
            moving = 1'b0;
        end
    end

endmodule

// Lane masks and last flag at their reset value from a core reset to the first beat
module port_reset_check
    import sq_bench_pkg::*;
(
    input logic       clk,
    input logic       rst_n,
    input logic       smp_valid,
    input logic [3:0] smp_lane_valid,
    input logic       smp_last,
    input logic       spill_valid,
    input logic [3:0] spill_lane_valid
);

    int low_edges = 0;
    bit sample_quiet = 1'b0;
    bit spill_quiet = 1'b0;

    always @(posedge clk) begin

        // Check the outputs left by the reset while no beat has been offered
        if (sample_quiet && smp_valid !== 1'b1 && (smp_lane_valid !== 4'b0000 || smp_last !== 1'b0)) begin
            fail($sformatf("smp_lane_valid %b and smp_last %b after a core reset, before the first beat, in cycle %0d",
                smp_lane_valid, smp_last, bench_cycle));
        end
        if (spill_quiet && spill_valid !== 1'b1 && spill_lane_valid !== 4'b0000) begin
            fail($sformatf("spill_lane_valid %b after a core reset, before the first beat, in cycle %0d",
                spill_lane_valid, bench_cycle));
        end

        // Watch from the sixth low edge, by which the synchronizer, the clock gates and
        // the reset itself have acted, and not while a reset is only starting
        low_edges = (rst_n === 1'b0) ? low_edges + 1 : 0;
        if (rst_n === 1'b0) begin
            sample_quiet = low_edges >= 6;
            spill_quiet = low_edges >= 6;
        end
        if (smp_valid === 1'b1) begin
            sample_quiet = 1'b0;
        end
        if (spill_valid === 1'b1) begin
            spill_quiet = 1'b0;
        end
    end

endmodule

// Check the register-file clocks at the macro pins, which every build holds
bind fakeregfile_128x64 regfile_clock_check u_clock_check (
    .rclk  (rclk),
    .wclk  (wclk),
    .ren_in(ren_in),
    .wen_in(wen_in)
);

bind fakeregfile_32x46 regfile_clock_check u_clock_check (
    .rclk  (rclk),
    .wclk  (wclk),
    .ren_in(ren_in),
    .wen_in(wen_in)
);

// Netlists and the flattened RTL of the mutant runs hold no bucket_match, so
// this bind finds no target there and the check drops out
bind bucket_match bucket_close_check #(.NUM_BUCKETS(NUM_BUCKETS)) u_close_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_accept    (beat_accept),
    .beat_lane_valid(beat_lane_valid),
    .beat_texture   (beat_texture),
    .a1_valid       (a1_valid),
    .a1_hit         (a1_hit),
    .a1_hit_bucket  (a1_hit_bucket),
    .a2_valid       (a2_valid),
    .a2_bucket      (a2_bucket),
    .bucket_open    (bucket_open),
    .bucket_empty   (bucket_empty),
    .bucket_key     (bucket_key),
    .close_start    (close_start),
    .close_bucket   (close_bucket),
    .closing_valid  (closing_valid),
    .closing_bucket (closing_bucket),
    .free_valid     (free_valid),
    .free_bucket    (free_bucket)
);

// Count link write buffer and spill events, in the RTL as written only
bind queue_manager link_buffer_count u_link_count (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_read       (link_read),
    .link_write      (link_write),
    .buffer_valid    (buffer_valid),
    .incoming_blocked(incoming_blocked),
    .buffer_blocked  (buffer_blocked),
    .merge_incoming  (merge_incoming),
    .store_incoming  (store_incoming),
    .pending_valid   (pending_valid),
    .pending_forward (pending_forward),
    .read_fire       (read_fire),
    .crossing        (crossing),
    .next_forward    (next_forward)
);

bind ingest ingest_order_check u_order_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_load          (in_load),
    .in_lane_valid    (in_lane_valid),
    .in_record        (in_record),
    .refill_load      (refill_load),
    .refill_lane_valid(refill_lane_valid),
    .refill_record    (refill_record),
    .pop_in           (pop_in),
    .pop_refill       (pop_refill),
    .beat_lane_valid  (beat_lane_valid),
    .beat_record      (beat_record),
    .in_ready         (in_ready),
    .port_valid       (port_valid),
    .port_lanes       (port_lanes),
    .port_record      (port_record),
    .skid_valid       (skid_valid),
    .skid_lanes       (skid_lanes),
    .skid_record      (skid_record)
);

bind drain_scheduler spill_empty_count #(.NUM_BUCKETS(NUM_BUCKETS)) u_spill_empty (
    .clk           (clk),
    .rst_n         (rst_n),
    .spill_taken   (spill_taken),
    .spill_bucket  (spill_bucket),
    .picked        (picked),
    .visible_valid (visible_valid),
    .visible_bucket(visible_bucket),
    .available     (available)
);

// The top stays a module in the flattened RTL of the mutant runs too
bind sample_queue port_reset_check u_port_reset_check (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .smp_valid       (smp_valid),
    .smp_lane_valid  (smp_lane_valid),
    .smp_last        (smp_last),
    .spill_valid     (spill_valid),
    .spill_lane_valid(spill_lane_valid)
);
