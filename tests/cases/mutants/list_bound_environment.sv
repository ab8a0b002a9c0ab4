// Drain scheduler as seen by the lists

module list_bound_environment #(
    parameter int  NUM_BUCKETS = 32,
    parameter int  LANE        = 0,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [3:0]                  visible_valid,
    input  logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    input  logic                        read_valid,
    input  logic [BUCKET_BITS-1:0]      read_bucket,
    input  logic [3:0]                  read_lanes,
    input  logic                        read_ok,
    input  logic                        free_valid,
    input  logic [BUCKET_BITS-1:0]      free_bucket,
    output logic [3:0]                  drive_read_lanes,
    output logic                        drive_test_enable,
    output logic                        ok
);

    // Count the visible records of every list of the lane that are not yet
    // read, as the environment of the drain scheduler does for its watched bucket
    (* keep *) logic [NUM_BUCKETS-1:0][8:0] held;

    logic taken;

    always_ff @(posedge clk) begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            if (!rst_n) begin
                held[bucket] <= '0;
            end else begin
                held[bucket] <= held[bucket]
                    + 9'(visible_valid[LANE] & (visible_bucket[LANE] == BUCKET_BITS'(bucket)))
                    - 9'(read_valid & read_ok & taken & (read_bucket == BUCKET_BITS'(bucket)));
            end
        end
    end

    // Read only records that the scheduler has seen, because its counts of
    // available records rise only with visible_valid. The other lanes read
    // freely.
    assign taken = read_lanes[LANE] & (int'(read_bucket) < NUM_BUCKETS) & (held[read_bucket] != 9'd0);

    always_comb begin
        drive_read_lanes = read_lanes;
        drive_read_lanes[LANE] = taken;
    end

    // Free only a bucket whose list holds no record. Bucket match frees on the
    // queue manager's empty flags, which the bench checks against the lists in
    // every run.
    assign ok = ~free_valid | (int'(free_bucket) >= NUM_BUCKETS)
        | ((held[free_bucket] == 9'd0) & ~(visible_valid[LANE] & (visible_bucket[LANE] == free_bucket)));

    // Hold scan off
    assign drive_test_enable = 1'b0;

endmodule
