// Bucket match neighbours

module bucket_match_environment #(
    parameter int  NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [NUM_BUCKETS-1:0]      bucket_empty,
    input  logic [3:0]                  append_valid,
    input  logic [3:0][BUCKET_BITS-1:0] append_bucket,
    output logic [NUM_BUCKETS-1:0]      drive_bucket_empty,
    output logic                        drive_test_enable
);

    logic                   reset_before;
    logic [NUM_BUCKETS-1:0] empty_before;
    logic [NUM_BUCKETS-1:0] appended_before;
    logic [NUM_BUCKETS-1:0] appended;

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            appended[bucket] = 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                appended[bucket] = appended[bucket]
                    | (append_valid[lane] & (append_bucket[lane] == BUCKET_BITS'(bucket)));
            end
        end
    end

    always_ff @(posedge clk) begin
        reset_before <= ~rst_n;
        empty_before <= drive_bucket_empty;
        appended_before <= appended;
    end

    // Follow the queue manager's empty flags. Reset sets them, and a flag falls
    // only at the edge after an append to its bucket, which A3 writes.
    assign drive_bucket_empty = reset_before ? '1
        : (bucket_empty | (empty_before & ~appended_before));

    // Hold scan off
    assign drive_test_enable = 1'b0;

endmodule
