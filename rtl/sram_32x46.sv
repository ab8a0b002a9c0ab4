// Register file, 32 x 46

module sram_32x46 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        in_reset,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data,
    input  logic        write_request,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic [45:0] write_mask
);

    logic clock_enable;
    logic gated_clk;

    // Open the gate for any access and throughout reset. The gate takes the early
    // write request, a superset of the write enable, because the enable waits for the
    // read address.
    assign clock_enable = read_enable | write_request | in_reset;

    clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (clock_enable),
        .test_enable(test_enable),
        .gated_clk  (gated_clk)
    );

    fakeregfile_32x46 u_regfile (
        .rclk     (gated_clk),
        .wclk     (gated_clk),
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data),
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in (write_mask)
    );

endmodule
