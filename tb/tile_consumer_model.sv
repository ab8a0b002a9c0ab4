// Tile consumer model

module tile_consumer_model
    import sq_bench_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic tile_valid,
    output logic tile_ready,
    input  logic [3:0] tile_quad
);

    // Settings written by the test
    ready_policy_t ready_policy = READY_ALWAYS;
    int            ready_percent = 100;

    // State
    logic          ready_q = 1'b0;
    int            tiles_taken = 0;

    assign tile_ready = ready_q;

    // Draw the ready and count whole tiles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            if (tile_valid === 1'b1 && ready_q && tile_quad === 4'd15) begin
                tiles_taken++;
            end
            ready_q <= next_ready(ready_policy, ready_q, ready_percent);
        end
    end

endmodule
