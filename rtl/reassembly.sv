// Result reassembly

module reassembly (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // results from the texture unit
    input  logic         tex_valid,
    output logic         tex_ready,
    input  logic [3:0]   tex_lane_valid,
    input  logic [47:0]  tex_tag,
    input  logic [255:0] tex_data,

    // finished tiles
    output logic         tile_valid,
    input  logic         tile_ready,
    output logic [3:0]   tile_slot,
    output logic [3:0]   tile_quad,
    output logic [255:0] tile_data,

    // slot credits back to resolve
    output logic         in_credit_valid,
    output logic [3:0]   in_credit_slot,

    // events for the counters
    output logic         event_tile_out,
    output logic         event_tag_error
);

    // result port registers
    logic               result_valid;
    logic [3:0]         result_lane_valid;
    logic [47:0]        result_tag;
    logic [255:0]       result_data;
    logic [3:0][3:0]    lane_slot;
    logic [3:0][3:0]    lane_quad;
    logic [3:0][3:0]    lane_sequence;
    logic [3:0]         lane_write;

    // tag sequence
    logic [3:0]         expected_sequence;
    logic               sequence_mismatch;
    logic               tag_error;

    // tile counts
    logic [15:0][6:0]   tile_count;
    logic [15:0][2:0]   tile_step;
    logic [15:0][6:0]   tile_sum;
    logic [15:0]        tile_full;
    logic [15:0]        tile_clear;
    logic [15:0]        tile_filled;
    logic               count_enable;
    logic               count_clk;

    // full-tile queue
    logic [15:0][1:0]   filled_rank;
    logic [3:0][3:0]    filled_slot;
    logic [2:0]         filled_count;
    logic [3:0][3:0]    pushed_slot;
    logic [2:0]         pushed_count;
    logic [15:0][3:0]   queue_slot;
    logic [15:0][3:0]   queue_offset;
    logic [15:0]        queue_write;
    logic [3:0]         queue_head;
    logic [3:0]         queue_tail;
    logic [4:0]         queue_count;
    logic               queue_pop;

    // tile reads
    logic               reading;
    logic [3:0]         read_slot;
    logic [3:0]         read_quad;
    logic               read_issue;
    logic               read_last;
    logic               bank_in_reset;
    logic [6:0]         bank_read_address;
    logic [3:0][1:0]    bank_read_enable;
    logic [3:0][1:0]    bank_write_enable;
    logic [3:0][6:0]    bank_write_address;
    logic [3:0][1:0][63:0] bank_read_data;

    // tile output stages
    logic               held_valid;
    logic [3:0]         held_slot;
    logic [3:0]         held_quad;
    logic [255:0]       held_data;
    logic               held_taken;
    logic               skid_valid;
    logic [3:0]         skid_slot;
    logic [3:0]         skid_quad;
    logic [255:0]       skid_data;
    logic               skid_load;
    logic               out_valid;
    logic [3:0]         out_slot;
    logic [3:0]         out_quad;
    logic [255:0]       out_data;
    logic               out_load;
    logic               credit_valid;
    logic [3:0]         credit_slot;

    // Result port

    assign tex_ready = rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_lane_valid <= '0;
        end else begin
            result_valid <= tex_valid;
            result_lane_valid <= tex_lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        result_tag <= tex_tag;
        result_data <= tex_data;
    end

    // Split the tags by lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_tag
        assign lane_quad[lane] = result_tag[12*lane +: 4];
        assign lane_slot[lane] = result_tag[12*lane+4 +: 4];
        assign lane_sequence[lane] = result_tag[12*lane+8 +: 4];
    end

    // Drop a result for a tile that is already full. That never happens with
    // a correct texture unit, and it keeps a write off an address being read.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_write[lane] = result_valid && result_lane_valid[lane] && !tile_full[lane_slot[lane]];
        end
    end

    // Tag sequence

    always_comb begin
        sequence_mismatch = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (result_valid && result_lane_valid[lane] && lane_sequence[lane] != expected_sequence) begin
                sequence_mismatch = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            expected_sequence <= '0;
            tag_error <= 1'b0;
        end else begin
            if (result_valid) begin
                expected_sequence <= expected_sequence + 4'd1;
            end
            tag_error <= sequence_mismatch;
        end
    end

    assign event_tag_error = tag_error;

    // Tile counts

    // Count the pixels that each lane adds to each slot
    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            tile_step[slot] = '0;
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_write[lane] && lane_slot[lane] == 4'(slot)) begin
                    tile_step[slot] = tile_step[slot] + 3'd1;
                end
            end
            tile_sum[slot] = tile_count[slot] + 7'(tile_step[slot]);
            tile_full[slot] = tile_count[slot][6];
            tile_clear[slot] = read_last && read_slot == 4'(slot);
        end
    end

    // A full tile keeps its count of 64 until its last quad is read
    assign count_enable = result_valid || read_last || !rst_n;

    clock_gate u_count_gate (
        .clk        (clk),
        .enable     (count_enable),
        .test_enable(test_enable),
        .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (!rst_n || tile_clear[slot]) begin
                tile_count[slot] <= '0;
            end else begin
                tile_count[slot] <= tile_sum[slot];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 16; slot++) begin
            if (!rst_n) begin
                tile_filled[slot] <= 1'b0;
            end else begin
                tile_filled[slot] <= tile_sum[slot][6] && !tile_full[slot];
            end
        end
    end

    // Full-tile queue

    // Rank the tiles that filled in one cycle in ascending slot order. At most
    // four can fill together, one a lane, so a two-bit rank is enough.
    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            filled_rank[slot] = '0;
            for (int lower = 0; lower < slot; lower++) begin
                filled_rank[slot] = filled_rank[slot] + 2'(tile_filled[lower]);
            end
        end
        filled_slot = '0;
        filled_count = '0;
        for (int slot = 0; slot < 16; slot++) begin
            if (tile_filled[slot]) begin
                filled_slot[filled_rank[slot]] = filled_slot[filled_rank[slot]] | 4'(slot);
            end
            filled_count = filled_count + 3'(tile_filled[slot]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pushed_count <= '0;
        end else begin
            pushed_count <= filled_count;
        end
    end

    always_ff @(posedge clk) begin
        pushed_slot <= filled_slot;
    end

    // Append the ranked tiles at the tail
    always_comb begin
        for (int entry = 0; entry < 16; entry++) begin
            queue_offset[entry] = 4'(entry) - queue_tail;
            queue_write[entry] = queue_offset[entry] < 4'(pushed_count);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 16; entry++) begin
            if (queue_write[entry]) begin
                queue_slot[entry] <= pushed_slot[queue_offset[entry][1:0]];
            end
        end
    end

    assign queue_pop = (!reading || read_last) && queue_count != 5'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            queue_tail <= queue_tail + 4'(pushed_count);
            if (queue_pop) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + 5'(pushed_count) - 5'(queue_pop);
        end
    end

    // Tile reads

    // Read a quad whenever the held word can move on in this cycle
    assign read_issue = reading && (!held_valid || !skid_valid);
    assign read_last = read_issue && read_quad == 4'd15;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_slot <= '0;
            read_quad <= '0;
        end else if (queue_pop) begin
            reading <= 1'b1;
            read_slot <= queue_slot[queue_head];
            read_quad <= '0;
        end else if (read_last) begin
            reading <= 1'b0;
        end else if (read_issue) begin
            read_quad <= read_quad + 4'd1;
        end
    end

    // Result banks

    // Slots 0 to 7 go to bank 0 of the lane and slots 8 to 15 to bank 1
    assign bank_in_reset = !rst_n;
    assign bank_read_address = {read_slot[2:0], read_quad};

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int half = 0; half < 2; half++) begin
                bank_write_enable[lane][half] = lane_write[lane] && lane_slot[lane][3] == half[0];
                bank_read_enable[lane][half] = read_issue && read_slot[3] == half[0];
            end
            bank_write_address[lane] = {lane_slot[lane][2:0], lane_quad[lane]};
        end
    end

    sram_128x64 result_bank_0_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[0][0]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[0][0]),
        .write_enable (bank_write_enable[0][0]),
        .write_address(bank_write_address[0]),
        .write_data   (result_data[63:0])
    );

    sram_128x64 result_bank_0_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[0][1]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[0][1]),
        .write_enable (bank_write_enable[0][1]),
        .write_address(bank_write_address[0]),
        .write_data   (result_data[63:0])
    );

    sram_128x64 result_bank_1_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[1][0]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[1][0]),
        .write_enable (bank_write_enable[1][0]),
        .write_address(bank_write_address[1]),
        .write_data   (result_data[127:64])
    );

    sram_128x64 result_bank_1_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[1][1]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[1][1]),
        .write_enable (bank_write_enable[1][1]),
        .write_address(bank_write_address[1]),
        .write_data   (result_data[127:64])
    );

    sram_128x64 result_bank_2_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[2][0]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[2][0]),
        .write_enable (bank_write_enable[2][0]),
        .write_address(bank_write_address[2]),
        .write_data   (result_data[191:128])
    );

    sram_128x64 result_bank_2_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[2][1]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[2][1]),
        .write_enable (bank_write_enable[2][1]),
        .write_address(bank_write_address[2]),
        .write_data   (result_data[191:128])
    );

    sram_128x64 result_bank_3_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[3][0]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[3][0]),
        .write_enable (bank_write_enable[3][0]),
        .write_address(bank_write_address[3]),
        .write_data   (result_data[255:192])
    );

    sram_128x64 result_bank_3_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (bank_in_reset),
        .read_enable  (bank_read_enable[3][1]),
        .read_address (bank_read_address),
        .read_data    (bank_read_data[3][1]),
        .write_enable (bank_write_enable[3][1]),
        .write_address(bank_write_address[3]),
        .write_data   (result_data[255:192])
    );

    // Tile output

    // The bank outputs hold the last word read and act as the first of three
    // stages, with a skid register and the port register behind them. Reads
    // are issued from registered state only, so the skid register absorbs the
    // beat that is in flight when tile_ready falls.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            held_data[64*lane +: 64] = held_slot[3] ? bank_read_data[lane][1] : bank_read_data[lane][0];
        end
    end

    assign out_load = !out_valid || tile_ready;
    assign held_taken = held_valid && (out_load || !skid_valid);
    assign skid_load = held_valid && (skid_valid ? out_load : !out_load);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_slot <= '0;
            held_quad <= '0;
        end else begin
            held_valid <= read_issue || (held_valid && !held_taken);
            if (read_issue) begin
                held_slot <= read_slot;
                held_quad <= read_quad;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_slot <= '0;
            skid_quad <= '0;
        end else begin
            if (skid_valid) begin
                if (out_load) begin
                    skid_valid <= held_valid;
                end
            end else begin
                skid_valid <= held_valid && !out_load;
            end
            if (skid_load) begin
                skid_slot <= held_slot;
                skid_quad <= held_quad;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (skid_load) begin
            skid_data <= held_data;
        end
    end

    // Take the oldest beat into the port register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_slot <= '0;
            out_quad <= '0;
        end else if (out_load) begin
            out_valid <= skid_valid || held_valid;
            out_slot <= skid_valid ? skid_slot : held_slot;
            out_quad <= skid_valid ? skid_quad : held_quad;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            out_data <= skid_valid ? skid_data : held_data;
        end
    end

    assign tile_valid = out_valid & rst_n;
    assign tile_slot = out_slot;
    assign tile_quad = out_quad;
    assign tile_data = out_data;

    // Return the credit in the cycle after the last beat transfers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
            credit_slot <= '0;
        end else begin
            credit_valid <= out_valid && tile_ready && out_quad == 4'd15;
            if (out_valid && out_quad == 4'd15) begin
                credit_slot <= out_slot;
            end
        end
    end

    assign in_credit_valid = credit_valid & rst_n;
    assign in_credit_slot = credit_slot;
    assign event_tile_out = credit_valid;

    // Assertions

`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    // Judge nothing before the first reset has acted, since the start state is random
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            for (int lane = 0; lane < 4; lane++) begin
                assert (!(result_valid && result_lane_valid[lane] && tile_full[lane_slot[lane]]))
                    else $error("result for a pixel of a full tile");
            end
            for (int slot = 0; slot < 16; slot++) begin
                assert (tile_sum[slot] <= 7'd64)
                    else $error("more than 64 results for one tile");
            end
            assert (queue_count + 5'(pushed_count) <= 5'd16)
                else $error("full-tile queue overflow");
        end
    end
`endif

endmodule
