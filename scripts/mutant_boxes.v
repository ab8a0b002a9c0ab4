// Cells that the mutant proofs cut out

(* blackbox *)
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);
endmodule

(* blackbox *)
module fakeregfile_128x64 (
    output [63:0] rdata_out,
    input  [6:0]  raddr_in,
    input         ren_in,
    input  [63:0] wdata_in,
    input  [6:0]  waddr_in,
    input         wen_in,
    input  [63:0] wmask_in,
    input         rclk,
    input         wclk
);
endmodule

(* blackbox *)
module fakeregfile_32x46 (
    output [45:0] rdata_out,
    input  [4:0]  raddr_in,
    input         ren_in,
    input  [45:0] wdata_in,
    input  [4:0]  waddr_in,
    input         wen_in,
    input  [45:0] wmask_in,
    input         rclk,
    input         wclk
);
endmodule
