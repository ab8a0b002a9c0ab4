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
    logic [1:0]         entry_valid;
    logic [1:0][3:0]    entry_slot;
    logic [1:0][3:0]    entry_quad;
    logic [1:0][255:0]  entry_data;
    logic [1:0]         entry_write;
    logic [1:0]         entry_next_valid;
    logic [1:0][3:0]    entry_next_quad;
    logic               write_pointer;
    logic               read_pointer;
    logic               read_pointer_next;
    logic [16:0]        read_select;
    logic               head_valid;
    logic               head_last;
    logic               head_taken;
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
    assign read_issue = reading && (!held_valid || !entry_valid[write_pointer]);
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
    // stages, with two output entries behind them. Reads are issued from
    // registered state only, so an entry is free for the beat in flight when
    // tile_ready falls.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            held_data[64*lane +: 64] = held_slot[3] ? bank_read_data[lane][1] : bank_read_data[lane][0];
        end
    end

    // Move the held word only into an entry that was free at the start of the
    // cycle, so that tile_ready reaches no enable. An entry that tile_ready
    // frees is filled a cycle later, which the read issue allows for.
    assign held_taken = held_valid && !entry_valid[write_pointer];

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

    // Write side
    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            entry_write[entry] = held_taken && write_pointer == entry[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
        end else if (held_taken) begin
            write_pointer <= !write_pointer;
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (!rst_n) begin
                entry_slot[entry] <= '0;
                entry_quad[entry] <= '0;
            end else if (entry_write[entry]) begin
                entry_slot[entry] <= held_slot;
                entry_quad[entry] <= held_quad;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 2; entry++) begin
            if (entry_write[entry]) begin
                entry_data[entry] <= held_data;
            end
        end
    end

    // Read side
    assign head_taken = head_valid && tile_ready;
    assign read_pointer_next = read_pointer ^ head_taken;

    always_comb begin
        for (int entry = 0; entry < 2; entry++) begin
            entry_next_valid[entry] = entry_write[entry] || (entry_valid[entry] && !(head_taken && read_pointer == entry[0]));
            entry_next_quad[entry] = entry_write[entry] ? held_quad : entry_quad[entry];
        end
    end

    // Keep the head's valid and last-quad flags in registers of their own,
    // so that tile_ready reaches the credit through one gate.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
            read_pointer <= 1'b0;
            head_valid <= 1'b0;
            head_last <= 1'b0;
        end else begin
            entry_valid <= entry_next_valid;
            read_pointer <= read_pointer_next;
            head_valid <= entry_next_valid[read_pointer_next];
            head_last <= entry_next_quad[read_pointer_next] == 4'd15;
        end
    end

    // Keep a copy of the read pointer for every 16 bits of the port, to avoid
    // a select net that spans the pin row. Synthesis keeps the copies apart.
    always_ff @(posedge clk) begin
        for (int group = 0; group < 17; group++) begin
            if (!rst_n) begin
                read_select[group] <= 1'b0;
            end else begin
                read_select[group] <= read_pointer_next;
            end
        end
    end

    // Port multiplexer
    for (genvar group = 0; group < 16; group++) begin : g_tile_data
        assign tile_data[16*group +: 16] = read_select[group] ? entry_data[1][16*group +: 16] : entry_data[0][16*group +: 16];
    end

    assign tile_slot = read_select[16] ? entry_slot[1] : entry_slot[0];
    assign tile_quad = read_select[16] ? entry_quad[1] : entry_quad[0];
    assign tile_valid = head_valid & rst_n;

    // Return the credit in the cycle after the last beat transfers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_valid <= 1'b0;
        end else begin
            credit_valid <= tile_ready && head_valid && head_last;
        end
    end

    always_ff @(posedge clk) begin
        credit_slot <= tile_slot;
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
            assert (head_valid == entry_valid[read_pointer] && head_last == (entry_quad[read_pointer] == 4'd15))
                else $error("tile head flags differ from the head entry");
            assert (read_select == {17{read_pointer}})
                else $error("tile read pointer copies differ");
        end
    end
`endif

endmodule
