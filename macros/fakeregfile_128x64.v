// Register file model, 128 x 64

module fakeregfile_128x64 (
    output wire [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire [63:0] wdata_in,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg  [63:0] mem [0:127];
    reg  [63:0] read_word;
    reg  [6:0]  read_address;
    reg  [6:0]  write_address;
    time        read_time;
    time        write_time;
    time        read_collision_time;
    time        write_collision_time;

    // Each port checks the other port's last access, so a read and a write of one
    // address on the same edge are caught whichever clock process runs first.

    // Write under the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            write_time = $time;
            write_address = waddr_in;
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (read_time === $time && read_address === waddr_in) begin
                write_collision_time = $time;
            end
            assert (write_collision_time !== $time)
                else $error("%m: read and write of address %0d on the same edge", waddr_in);
        end
    end

    // Read, or hold with the enable low
    always @(posedge rclk) begin
        if (ren_in) begin
            read_time = $time;
            read_address = raddr_in;
            read_word <= mem[raddr_in];
            if (write_time === $time && write_address === raddr_in) begin
                read_collision_time = $time;
            end
            assert (read_collision_time !== $time)
                else $error("%m: read and write of address %0d on the same edge", raddr_in);
        end
    end

    // Return X from a colliding read until the next read
    assign rdata_out = (read_collision_time === read_time || write_collision_time === read_time)
        ? {64{1'bx}} : read_word;

endmodule
