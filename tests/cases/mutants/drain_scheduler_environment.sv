// Drain scheduler neighbours

module drain_scheduler_environment #(
    parameter int  NUM_BUCKETS = 32,
    parameter int  WATCHED     = 14,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [3:0]                  visible_valid,
    input  logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    input  logic                        read_valid,
    input  logic                        read_ok,
    input  logic [BUCKET_BITS-1:0]      read_bucket,
    input  logic [3:0]                  read_lanes,
    output logic                        drive_test_enable,
    output logic                        ok
);

    // Count the records of the watched bucket that are visible and not yet read
    (* keep *) logic [3:0][8:0] held;

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (!rst_n) begin
                held[lane] <= '0;
            end else begin
                held[lane] <= held[lane]
                    + 9'(visible_valid[lane] & (visible_bucket[lane] == BUCKET_BITS'(WATCHED)))
                    - 9'(read_valid & read_ok & (read_bucket == BUCKET_BITS'(WATCHED)) & read_lanes[lane]);
            end
        end
    end

    // Bound the list. A lane has 128 pages of two records, and ingest and refill
    // stop below 10 free pages, so one list never reaches 255 records, where the
    // 8-bit count of available records would wrap.
    always_comb begin
        ok = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            ok &= held[lane] <= 9'd254;
        end
    end

    // Hold scan off
    assign drive_test_enable = 1'b0;

endmodule
