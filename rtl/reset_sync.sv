// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_in_n,
    output logic rst_n
);

    logic first_stage;
    logic second_stage;
    logic fanout_stage;

    // Assertion is synchronous as well as release, so the output follows the raw
    // reset three edges later both ways. An asynchronously asserted reset could drive
    // flops of this domain metastable while a neighbouring synchronous domain samples them.
    always_ff @(posedge clk) begin
        first_stage <= rst_in_n;
        second_stage <= first_stage;
    end

    // Register the reset for fanout
    always_ff @(posedge clk) begin
        fanout_stage <= second_stage;
    end

    // Hand the reset to the tester in test mode
    assign rst_n = test_mode ? rst_in_n : fanout_stage;

endmodule
