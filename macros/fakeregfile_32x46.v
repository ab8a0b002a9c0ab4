// Register file model, 32 x 46

module fakeregfile_32x46 (
    output wire [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);

    reg  [45:0] mem [0:31];
    reg  [45:0] read_word;
    reg  [4:0]  read_address;
    reg  [4:0]  write_address;
    realtime    read_time = -1.0;
    realtime    write_time = -1.0;
    realtime    read_collision_time = -1.0;
    realtime    write_collision_time = -1.0;

    // Each port checks the other port's last access, so a read and a write of one
    // address on the same edge are caught whichever clock process runs first.
    // Edges are compared in real time, because at a period that is not a whole
    // number of time units two edges can fall in the same unit.

    // Write under the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            write_time = $realtime;
            write_address = waddr_in;
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (read_time == $realtime && read_address === waddr_in) begin
                write_collision_time = $realtime;
            end
            assert (write_collision_time != $realtime)
                else $error("%m: read and write of address %0d on the same edge", waddr_in);
        end
    end

    // Read, or hold with the enable low
    always @(posedge rclk) begin
        if (ren_in) begin
            read_time = $realtime;
            read_address = raddr_in;
            read_word <= mem[raddr_in];
            if (write_time == $realtime && write_address === raddr_in) begin
                read_collision_time = $realtime;
            end
            assert (read_collision_time != $realtime)
                else $error("%m: read and write of address %0d on the same edge", raddr_in);
        end
    end

    // Return X from a colliding read until the next read
    assign rdata_out = (read_collision_time == read_time || write_collision_time == read_time)
        ? {46{1'bx}} : read_word;

endmodule
