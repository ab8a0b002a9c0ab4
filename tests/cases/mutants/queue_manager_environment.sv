// Queue manager neighbours

module queue_manager_environment (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] append_valid,
    output logic [3:0] drive_append_valid,
    output logic       drive_test_enable
);

    logic reset_before;

    (* keep *) logic settled;

    always_ff @(posedge clk) begin
        reset_before <= ~rst_n;
    end

    assign settled = rst_n & ~reset_before;

    // Keep appends out of reset and the cycle after it. The A2 register of bucket
    // match drives append_valid, and reset clears it and the A1 register before it.
    assign drive_append_valid = settled ? append_valid : 4'b0000;

    // Hold scan off
    assign drive_test_enable = 1'b0;

endmodule
