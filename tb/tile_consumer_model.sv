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
    int            drop_quad = -1;
    int            drop_cycles = 1;

    // State
    logic          ready_q = 1'b0;
    int            tiles_taken = 0;
    int            drop_left = 0;

    assign tile_ready = ready_q;

    // Draw the ready and count whole tiles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            drop_left = 0;
        end else begin
            if (tile_valid === 1'b1 && ready_q && tile_quad === 4'd15) begin
                tiles_taken++;
            end

            // Drop the ready for the beat after the one taken, if asked for
            if (drop_quad >= 0 && tile_valid === 1'b1 && ready_q && tile_quad === 4'(drop_quad - 1)) begin
                drop_left = drop_cycles;
            end
            if (drop_left > 0) begin
                ready_q <= 1'b0;
                drop_left--;
            end else begin
                ready_q <= next_ready(ready_policy, ready_q, ready_percent);
            end
        end
    end

endmodule
