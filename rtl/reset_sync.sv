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

    // Hand the reset to the tester in test mode. The bypass mux is built from kit
    // cells, because synthesis gives an inferred mux the consensus term of its two
    // data inputs, which leads the raw reset past the synchronizer in functional mode.
    logic test_mode_n;

    INVx1_ASAP7_75t_R u_bypass_invert (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_bypass_mux (
        .A1(test_mode),
        .A2(rst_in_n),
        .B1(test_mode_n),
        .B2(fanout_stage),
        .Y (rst_n)
    );

endmodule
