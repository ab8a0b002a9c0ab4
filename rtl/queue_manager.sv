// Queue manager: lists, pages and record banks

module queue_manager #(
    parameter int  NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_enable,

    // appends from A2
    input  logic [3:0]                  append_valid,
    input  logic [3:0][BUCKET_BITS-1:0] append_bucket,
    input  logic [255:0]                append_record,

    // bucket life
    input  logic                        free_valid,
    input  logic [BUCKET_BITS-1:0]      free_bucket,
    output logic [NUM_BUCKETS-1:0]      bucket_empty,

    // records that become visible at the next edge
    output logic [3:0]                  visible_valid,
    output logic [3:0][BUCKET_BITS-1:0] visible_bucket,

    // page offsets of every list for spill sizing
    output logic [3:0][NUM_BUCKETS-1:0] head_offset,
    output logic [3:0][NUM_BUCKETS-1:0] tail_offset,

    // head reads for the drain and the spill
    input  logic                        read_valid,
    input  logic [BUCKET_BITS-1:0]      read_bucket,
    input  logic [3:0]                  read_lanes,
    output logic                        read_ok,
    output logic [255:0]                read_data,

    // free pages of each lane, 8 bits a lane
    output logic [31:0]                 free_pages
);

    // ------------------------------------------------------------------
    // Descriptor views

    logic [NUM_BUCKETS-1:0][6:0] head_page_all   [4];
    logic [NUM_BUCKETS-1:0]      head_offset_all [4];
    logic [NUM_BUCKETS-1:0][6:0] next_page_all   [4];
    logic [NUM_BUCKETS-1:0]      next_valid_all  [4];
    logic [NUM_BUCKETS-1:0][6:0] tail_page_all   [4];
    logic [NUM_BUCKETS-1:0]      tail_offset_all [4];
    logic [NUM_BUCKETS-1:0]      has_page_all    [4];
    logic [NUM_BUCKETS-1:0]      empty_all       [4];

    // Next free page of each lane
    logic [6:0]                  next_free       [4];
    logic [3:0]                  next_free_valid;

    // A3 output register
    logic [3:0]                  write_bank0;
    logic [3:0]                  write_bank1;
    logic [6:0]                  write_page      [4];
    logic [63:0]                 write_record    [4];
    logic [3:0]                  link_write;
    logic [6:0]                  link_page       [4];
    logic [6:0]                  link_pointer    [4];
    logic [3:0]                  shown_valid;
    logic [3:0][BUCKET_BITS-1:0] shown_bucket;

    // Link reads in flight
    logic [3:0]                  pending_valid;
    logic [BUCKET_BITS-1:0]      pending_bucket  [4];
    logic [1:0]                  pending_field   [4];
    logic [3:0]                  pending_forward;
    logic [6:0]                  forward_pointer [4];

    // Link write buffer, one entry a lane
    logic [3:0]                  buffer_valid;
    logic [4:0]                  buffer_word     [4];
    logic [3:0]                  buffer_mask     [4];
    logic [6:0]                  buffer_pointer  [4][4];

    // Register-file ports
    logic [3:0]                  bank0_read;
    logic [3:0]                  bank1_read;
    logic [6:0]                  bank_read_page  [4];
    logic [63:0]                 bank0_data      [4];
    logic [63:0]                 bank1_data      [4];
    logic [3:0]                  read_from_bank1;
    logic [3:0]                  link_read;
    logic [4:0]                  link_read_word  [4];
    logic [45:0]                 link_data       [4];

    // ------------------------------------------------------------------
    // A3: tail append

    logic [BUCKET_BITS-1:0] append_list   [4];
    logic [3:0]             append_fresh;
    logic [3:0]             append_fill;
    logic [3:0]             allocate;
    logic [6:0]             tail_page_now [4];
    logic [6:0]             append_page   [4];
    logic                   append_offset [4];
    logic [6:0]             new_tail_page [4];
    logic                   new_tail_offset [4];

    // Head-side signals
    logic [3:0]             read_fire;
    logic [3:0]             crossing;
    logic [6:0]             next_effective [4];

    // Decode every list index once, and select descriptors by AND-OR
    logic [NUM_BUCKETS-1:0] append_select [4];
    logic [NUM_BUCKETS-1:0] shown_select  [4];
    logic [NUM_BUCKETS-1:0] pending_select [4];
    logic [NUM_BUCKETS-1:0] read_select;
    logic [NUM_BUCKETS-1:0] free_select;

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            read_select[bucket] = read_bucket == BUCKET_BITS'(bucket);
            free_select[bucket] = free_valid & (free_bucket == BUCKET_BITS'(bucket));
            for (int lane = 0; lane < 4; lane++) begin
                append_select[lane][bucket] = append_bucket[lane] == BUCKET_BITS'(bucket);
                shown_select[lane][bucket] = shown_bucket[lane] == BUCKET_BITS'(bucket);
                pending_select[lane][bucket] = pending_bucket[lane] == BUCKET_BITS'(bucket);
            end
        end
    end

    logic [6:0] append_tail_page   [4];
    logic       append_tail_offset [4];
    logic       append_has_page    [4];
    logic [6:0] shown_head_page    [4];
    logic [6:0] read_head_page     [4];
    logic       read_head_offset   [4];
    logic [6:0] read_next_page     [4];
    logic       read_next_valid    [4];
    logic [6:0] read_tail_page     [4];
    logic       read_tail_offset   [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            append_tail_page[lane] = '0;
            append_tail_offset[lane] = 1'b0;
            append_has_page[lane] = 1'b0;
            shown_head_page[lane] = '0;
            read_head_page[lane] = '0;
            read_head_offset[lane] = 1'b0;
            read_next_page[lane] = '0;
            read_next_valid[lane] = 1'b0;
            read_tail_page[lane] = '0;
            read_tail_offset[lane] = 1'b0;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                append_tail_page[lane] |=
                    append_select[lane][bucket] ? tail_page_all[lane][bucket] : '0;
                append_tail_offset[lane] |=
                    append_select[lane][bucket] ? tail_offset_all[lane][bucket] : '0;
                append_has_page[lane] |=
                    append_select[lane][bucket] ? has_page_all[lane][bucket] : '0;
                shown_head_page[lane] |=
                    shown_select[lane][bucket] ? head_page_all[lane][bucket] : '0;
                read_head_page[lane] |= (read_select[bucket] ? head_page_all[lane][bucket] : '0);
                read_head_offset[lane] |=
                    read_select[bucket] ? head_offset_all[lane][bucket] : '0;
                read_next_page[lane] |= (read_select[bucket] ? next_page_all[lane][bucket] : '0);
                read_next_valid[lane] |= (read_select[bucket] ? next_valid_all[lane][bucket] : '0);
                read_tail_page[lane] |= (read_select[bucket] ? tail_page_all[lane][bucket] : '0);
                read_tail_offset[lane] |=
                    read_select[bucket] ? tail_offset_all[lane][bucket] : '0;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            append_list[lane] = append_bucket[lane];
            tail_page_now[lane] = append_tail_page[lane];
            append_fresh[lane] = append_valid[lane] & ~append_has_page[lane];
            append_fill[lane] = append_valid[lane] & append_has_page[lane] & append_tail_offset[lane];
            allocate[lane] = append_fresh[lane] | append_fill[lane];
            append_page[lane] = append_fresh[lane] ? next_free[lane] : tail_page_now[lane];
            append_offset[lane] = ~append_fresh[lane] & append_tail_offset[lane];
            new_tail_page[lane] = allocate[lane] ? next_free[lane] : tail_page_now[lane];
            new_tail_offset[lane] = ~append_offset[lane];
        end
    end

    // A page that filled last cycle hands its link to a head that sits on it. The
    // head cannot leave that page yet, because its second record is not visible.
    logic [3:0] capture;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            capture[lane] = link_write[lane] & (shown_head_page[lane] == link_page[lane]);
        end
    end

    // ------------------------------------------------------------------
    // Head reads

    logic [6:0]  head_page_now   [4];
    logic        head_offset_now [4];
    logic [3:0]  next_ready;
    logic [3:0]  arriving;
    logic [6:0]  arriving_page   [4];
    logic [3:0]  next_is_tail;
    logic [3:0]  read_empties;
    logic [3:0]  next_forward;
    logic [3:0]  needs_link;
    logic [3:0]  lane_ok;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            head_page_now[lane] = read_head_page[lane];
            head_offset_now[lane] = read_head_offset[lane];
            crossing[lane] = head_offset_now[lane];
            arriving[lane] = pending_valid[lane] & (pending_bucket[lane] == read_bucket);
            arriving_page[lane] = pending_forward[lane]
                ? forward_pointer[lane] : link_data[lane][7*pending_field[lane] +: 7];
            next_ready[lane] = read_next_valid[lane] | arriving[lane];
            next_effective[lane] = read_next_valid[lane] ? read_next_page[lane] : arriving_page[lane];

            // Decide how the new head page gets its own link
            next_is_tail[lane] = next_effective[lane] == read_tail_page[lane];
            next_forward[lane] = link_write[lane] & (link_page[lane] == next_effective[lane]);
            needs_link[lane] = crossing[lane] & ~next_is_tail[lane] & ~next_forward[lane];

            // A crossing waits only while its own link is missing
            lane_ok[lane] = ~read_lanes[lane] | ~crossing[lane] | next_ready[lane];

            // The read takes the last record when the new head meets the tail
            if (crossing[lane]) begin
                read_empties[lane] = next_is_tail[lane] & ~read_tail_offset[lane];
            end else begin
                read_empties[lane] = read_tail_offset[lane] & (head_page_now[lane] == read_tail_page[lane]);
            end
        end
    end

    assign read_ok = &lane_ok;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            read_fire[lane] = read_valid & read_ok & read_lanes[lane];
            bank0_read[lane] = read_fire[lane] & ~head_offset_now[lane];
            bank1_read[lane] = read_fire[lane] & head_offset_now[lane];
            bank_read_page[lane] = head_page_now[lane];
        end
    end

    // Link reads go out at once, because a write of the same word waits in the buffer
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            link_read[lane] = read_fire[lane] & needs_link[lane];
            link_read_word[lane] = next_effective[lane][6:2];
        end
    end

    // Compare the buffer at read time, so that only a 2:1 mux follows the RAM output
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= '0;
        end else begin
            pending_valid <= link_read;
        end
        for (int lane = 0; lane < 4; lane++) begin
            pending_bucket[lane] <= read_bucket;
            pending_field[lane] <= next_effective[lane][1:0];
            pending_forward[lane] <= buffer_valid[lane]
                & (buffer_word[lane] == next_effective[lane][6:2])
                & buffer_mask[lane][next_effective[lane][1:0]];
            forward_pointer[lane] <= buffer_pointer[lane][next_effective[lane][1:0]];
        end
    end

    // Link writes: the buffered entry goes first, then the incoming write, and a write
    // of the word being read waits. Only one word is read a cycle, so while the entry
    // waits an incoming write of another word can go, and one of the same word merges
    // into it. One entry a lane is therefore enough.
    logic [3:0]  buffer_blocked;
    logic [3:0]  incoming_blocked;
    logic [3:0]  write_buffered;
    logic [3:0]  write_incoming;
    logic [3:0]  merge_incoming;
    logic [3:0]  store_incoming;
    logic [3:0]  ram_write;
    logic [4:0]  ram_write_word  [4];
    logic [45:0] link_write_data [4];
    logic [45:0] link_write_mask [4];

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            buffer_blocked[lane] = link_read[lane] & (buffer_word[lane] == link_read_word[lane]);
            incoming_blocked[lane] = link_read[lane] & (link_page[lane][6:2] == link_read_word[lane]);
            write_buffered[lane] = buffer_valid[lane] & ~buffer_blocked[lane];
            write_incoming[lane] = link_write[lane] & ~write_buffered[lane] & ~incoming_blocked[lane];
            merge_incoming[lane] = link_write[lane] & buffer_valid[lane] & ~write_buffered[lane]
                & ~write_incoming[lane] & (buffer_word[lane] == link_page[lane][6:2]);
            store_incoming[lane] = link_write[lane] & ~write_incoming[lane] & ~merge_incoming[lane];
            ram_write[lane] = write_buffered[lane] | write_incoming[lane];
            if (write_buffered[lane]) begin
                ram_write_word[lane] = buffer_word[lane];
                link_write_data[lane] = {18'd0, buffer_pointer[lane][3], buffer_pointer[lane][2],
                                         buffer_pointer[lane][1], buffer_pointer[lane][0]};
                link_write_mask[lane] = '0;
                for (int slot = 0; slot < 4; slot++) begin
                    link_write_mask[lane][7*slot +: 7] = {7{buffer_mask[lane][slot]}};
                end
            end else begin
                ram_write_word[lane] = link_page[lane][6:2];
                link_write_data[lane] = {18'd0, {4{link_pointer[lane]}}};
                link_write_mask[lane] = 46'(28'h000007f << (7 * link_page[lane][1:0]));
            end
        end
    end

    // Keep the entry, merge into it or load the incoming write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_valid <= '0;
        end else begin
            buffer_valid <= (buffer_valid & ~write_buffered) | store_incoming;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (store_incoming[lane]) begin
                buffer_word[lane] <= link_page[lane][6:2];
                buffer_mask[lane] <= 4'b0001 << link_page[lane][1:0];
            end else if (merge_incoming[lane]) begin
                buffer_mask[lane][link_page[lane][1:0]] <= 1'b1;
            end
            if (store_incoming[lane] | merge_incoming[lane]) begin
                buffer_pointer[lane][link_page[lane][1:0]] <= link_pointer[lane];
            end
        end
    end

    // ------------------------------------------------------------------
    // Descriptors, each field group behind its own clock gate

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        for (genvar bucket = 0; bucket < NUM_BUCKETS; bucket++) begin : g_list
            logic [6:0] head_page_q;
            logic       head_offset_q;
            logic [6:0] next_page_q;
            logic       next_valid_q;
            logic [6:0] tail_page_q;
            logic       tail_offset_q;
            logic       has_page_q;
            logic       empty_q;
            logic       append_here;
            logic       fresh_here;
            logic       read_here;
            logic       cross_here;
            logic       arrive_here;
            logic       capture_here;
            logic       free_here;
            logic       head_clk;
            logic       next_clk;
            logic       tail_clk;
            logic       flag_clk;

            assign append_here = append_valid[lane] & append_select[lane][bucket];
            assign fresh_here = append_here & append_fresh[lane];
            assign read_here = read_fire[lane] & read_select[bucket];
            assign cross_here = read_here & crossing[lane];
            assign arrive_here = pending_valid[lane] & pending_select[lane][bucket];
            assign capture_here = capture[lane] & shown_select[lane][bucket];
            assign free_here = free_select[bucket];

            // Head page
            clock_gate u_gate_head (
                .clk        (clk),
                .enable     (cross_here | fresh_here | ~rst_n),
                .test_enable(test_enable),
                .gated_clk  (head_clk)
            );

            always_ff @(posedge head_clk) begin
                head_page_q <= fresh_here ? next_free[lane] : next_effective[lane];
            end

            // Link of the head page
            clock_gate u_gate_next (
                .clk        (clk),
                .enable     (cross_here | fresh_here | arrive_here | capture_here | ~rst_n),
                .test_enable(test_enable),
                .gated_clk  (next_clk)
            );

            always_ff @(posedge next_clk) begin
                if (!rst_n || fresh_here) begin
                    next_valid_q <= 1'b0;
                end else if (capture_here) begin
                    next_valid_q <= 1'b1;
                end else if (cross_here) begin
                    next_valid_q <= next_forward[lane];
                end else begin
                    next_valid_q <= 1'b1;
                end
                next_page_q <= (capture_here | cross_here) ? link_pointer[lane] : arriving_page[lane];
            end

            // Tail page
            clock_gate u_gate_tail (
                .clk        (clk),
                .enable     (append_here | ~rst_n),
                .test_enable(test_enable),
                .gated_clk  (tail_clk)
            );

            always_ff @(posedge tail_clk) begin
                tail_page_q <= new_tail_page[lane];
            end

            // Offsets and flags
            clock_gate u_gate_flags (
                .clk        (clk),
                .enable     (append_here | free_here | read_here | ~rst_n),
                .test_enable(test_enable),
                .gated_clk  (flag_clk)
            );

            always_ff @(posedge flag_clk) begin
                if (!rst_n) begin
                    head_offset_q <= 1'b0;
                    tail_offset_q <= 1'b0;
                    has_page_q <= 1'b0;
                    empty_q <= 1'b1;
                end else if (append_here) begin
                    if (fresh_here) begin
                        head_offset_q <= 1'b0;
                    end else if (read_here) begin
                        head_offset_q <= ~crossing[lane];
                    end
                    tail_offset_q <= new_tail_offset[lane];
                    has_page_q <= 1'b1;
                    empty_q <= 1'b0;
                end else if (free_here) begin
                    has_page_q <= 1'b0;
                    empty_q <= 1'b1;
                end else begin
                    head_offset_q <= ~crossing[lane];
                    if (read_empties[lane]) begin
                        empty_q <= 1'b1;
                    end
                end
            end

            assign head_page_all[lane][bucket] = head_page_q;
            assign head_offset_all[lane][bucket] = head_offset_q;
            assign next_page_all[lane][bucket] = next_page_q;
            assign next_valid_all[lane][bucket] = next_valid_q;
            assign tail_page_all[lane][bucket] = tail_page_q;
            assign tail_offset_all[lane][bucket] = tail_offset_q;
            assign has_page_all[lane][bucket] = has_page_q;
            assign empty_all[lane][bucket] = empty_q;
            assign head_offset[lane][bucket] = has_page_q & head_offset_q;
            assign tail_offset[lane][bucket] = has_page_q & tail_offset_q;
        end
    end

    assign bucket_empty = empty_all[0] & empty_all[1] & empty_all[2] & empty_all[3];

    // ------------------------------------------------------------------
    // Free pages, with the next one of each lane reserved a cycle ahead

    for (genvar lane = 0; lane < 4; lane++) begin : g_pages
        logic [127:0] free_bitmap;
        logic [6:0]   next_free_q;
        logic         next_free_valid_q;
        logic [7:0]   free_count;
        logic [127:0] first_free;
        logic [6:0]   first_index;
        logic [127:0] released;
        logic         take;
        logic [1:0]   release_count;
        logic         bitmap_clk;

        // Find the lowest free page in two levels, group of eight first
        logic [15:0] group_free;
        logic [15:0] group_first;
        logic [7:0]  group_bits;
        logic [7:0]  bit_first;
        logic [3:0]  group_index;
        logic [2:0]  bit_index;

        always_comb begin
            for (int group = 0; group < 16; group++) begin
                group_free[group] = |free_bitmap[8*group +: 8];
            end
            group_first = group_free & ~(group_free - 16'd1);
            group_bits = '0;
            group_index = '0;
            for (int group = 0; group < 16; group++) begin
                group_bits = group_bits | (group_first[group] ? free_bitmap[8*group +: 8] : '0);
                group_index = group_index | (group_first[group] ? 4'(group) : '0);
            end
            bit_first = group_bits & ~(group_bits - 8'd1);
            bit_index = '0;
            for (int position = 0; position < 8; position++) begin
                bit_index = bit_index | (bit_first[position] ? 3'(position) : '0);
            end
            for (int page = 0; page < 128; page++) begin
                first_free[page] = group_first[page / 8] & bit_first[page % 8];
            end
            first_index = {group_index, bit_index};
        end

        // Release the head page after its second record and the tail page of a freed bucket
        logic [6:0] freed_tail_page;
        logic       freed_has_page;

        always_comb begin
            freed_tail_page = '0;
            freed_has_page = 1'b0;
            for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                freed_tail_page |=
                    free_select[bucket] ? tail_page_all[lane][bucket] : '0;
                freed_has_page |=
                    free_select[bucket] ? has_page_all[lane][bucket] : '0;
            end
        end

        // Return released pages a cycle later, which keeps the read path short
        logic       head_release;
        logic [6:0] head_release_page;
        logic       tail_release;
        logic [6:0] tail_release_page;
        logic       allocated;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                head_release <= 1'b0;
                tail_release <= 1'b0;
                allocated <= 1'b0;
            end else begin
                head_release <= read_fire[lane] & crossing[lane];
                tail_release <= freed_has_page;
                allocated <= allocate[lane];
            end
            head_release_page <= head_page_now[lane];
            tail_release_page <= freed_tail_page;
        end

        always_comb begin
            released = '0;
            if (head_release) begin
                released[head_release_page] = 1'b1;
            end
            if (tail_release) begin
                released[tail_release_page] = 1'b1;
            end
            release_count = 2'(head_release) + 2'(tail_release);
        end

        assign take = allocate[lane] | ~next_free_valid_q;

        clock_gate u_gate_bitmap (
            .clk        (clk),
            .enable     (take | (|release_count) | allocated | ~rst_n),
            .test_enable(test_enable),
            .gated_clk  (bitmap_clk)
        );

        always_ff @(posedge bitmap_clk) begin
            if (!rst_n) begin
                free_bitmap <= '1;
                next_free_valid_q <= 1'b0;
                free_count <= 8'd128;
            end else begin
                if (take) begin
                    free_bitmap <= (free_bitmap & ~first_free) | released;
                    next_free_q <= first_index;
                    next_free_valid_q <= |free_bitmap;
                end else begin
                    free_bitmap <= free_bitmap | released;
                end
                free_count <= free_count - 8'(allocated) + 8'(release_count);
            end
        end

        assign next_free[lane] = next_free_q;
        assign next_free_valid[lane] = next_free_valid_q;
        assign free_pages[8*lane +: 8] = free_count;
    end

    // ------------------------------------------------------------------
    // A3 output register, which drives the bank and link writes

    logic write_clk;

    clock_gate u_gate_write (
        .clk        (clk),
        .enable     ((|append_valid) | (|shown_valid) | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            write_bank0 <= '0;
            write_bank1 <= '0;
            link_write <= '0;
            shown_valid <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                write_bank0[lane] <= append_valid[lane] & ~append_offset[lane];
                write_bank1[lane] <= append_valid[lane] & append_offset[lane];
                write_page[lane] <= append_page[lane];
                write_record[lane] <= append_record[64*lane +: 64];
                link_write[lane] <= append_fill[lane];
                link_page[lane] <= tail_page_now[lane];
                link_pointer[lane] <= next_free[lane];
                shown_valid[lane] <= append_valid[lane];
                shown_bucket[lane] <= append_list[lane];
            end
        end
    end

    assign visible_valid = shown_valid;
    assign visible_bucket = shown_bucket;

    // ------------------------------------------------------------------
    // Record banks and link RAMs

    sram_128x64 record_bank_0_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank0_read[0]),
        .read_address (bank_read_page[0]),
        .read_data    (bank0_data[0]),
        .write_enable (write_bank0[0]),
        .write_address(write_page[0]),
        .write_data   (write_record[0])
    );

    sram_128x64 record_bank_0_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank1_read[0]),
        .read_address (bank_read_page[0]),
        .read_data    (bank1_data[0]),
        .write_enable (write_bank1[0]),
        .write_address(write_page[0]),
        .write_data   (write_record[0])
    );

    sram_128x64 record_bank_1_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank0_read[1]),
        .read_address (bank_read_page[1]),
        .read_data    (bank0_data[1]),
        .write_enable (write_bank0[1]),
        .write_address(write_page[1]),
        .write_data   (write_record[1])
    );

    sram_128x64 record_bank_1_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank1_read[1]),
        .read_address (bank_read_page[1]),
        .read_data    (bank1_data[1]),
        .write_enable (write_bank1[1]),
        .write_address(write_page[1]),
        .write_data   (write_record[1])
    );

    sram_128x64 record_bank_2_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank0_read[2]),
        .read_address (bank_read_page[2]),
        .read_data    (bank0_data[2]),
        .write_enable (write_bank0[2]),
        .write_address(write_page[2]),
        .write_data   (write_record[2])
    );

    sram_128x64 record_bank_2_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank1_read[2]),
        .read_address (bank_read_page[2]),
        .read_data    (bank1_data[2]),
        .write_enable (write_bank1[2]),
        .write_address(write_page[2]),
        .write_data   (write_record[2])
    );

    sram_128x64 record_bank_3_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank0_read[3]),
        .read_address (bank_read_page[3]),
        .read_data    (bank0_data[3]),
        .write_enable (write_bank0[3]),
        .write_address(write_page[3]),
        .write_data   (write_record[3])
    );

    sram_128x64 record_bank_3_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (bank1_read[3]),
        .read_address (bank_read_page[3]),
        .read_data    (bank1_data[3]),
        .write_enable (write_bank1[3]),
        .write_address(write_page[3]),
        .write_data   (write_record[3])
    );

    sram_32x46 link_ram_0 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (link_read[0]),
        .read_address (link_read_word[0]),
        .read_data    (link_data[0]),
        .write_request(link_write[0] | buffer_valid[0]),
        .write_enable (ram_write[0]),
        .write_address(ram_write_word[0]),
        .write_data   (link_write_data[0]),
        .write_mask   (link_write_mask[0])
    );

    sram_32x46 link_ram_1 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (link_read[1]),
        .read_address (link_read_word[1]),
        .read_data    (link_data[1]),
        .write_request(link_write[1] | buffer_valid[1]),
        .write_enable (ram_write[1]),
        .write_address(ram_write_word[1]),
        .write_data   (link_write_data[1]),
        .write_mask   (link_write_mask[1])
    );

    sram_32x46 link_ram_2 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (link_read[2]),
        .read_address (link_read_word[2]),
        .read_data    (link_data[2]),
        .write_request(link_write[2] | buffer_valid[2]),
        .write_enable (ram_write[2]),
        .write_address(ram_write_word[2]),
        .write_data   (link_write_data[2]),
        .write_mask   (link_write_mask[2])
    );

    sram_32x46 link_ram_3 (
        .clk          (clk),
        .test_enable  (test_enable),
        .in_reset     (~rst_n),
        .read_enable  (link_read[3]),
        .read_address (link_read_word[3]),
        .read_data    (link_data[3]),
        .write_request(link_write[3] | buffer_valid[3]),
        .write_enable (ram_write[3]),
        .write_address(ram_write_word[3]),
        .write_data   (link_write_data[3]),
        .write_mask   (link_write_mask[3])
    );

    // Return each lane from the bank it read
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (read_fire[lane]) begin
                read_from_bank1[lane] <= head_offset_now[lane];
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            read_data[64*lane +: 64] = read_from_bank1[lane] ? bank1_data[lane] : bank0_data[lane];
        end
    end

`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    // Judge nothing before the first reset has acted, since the start state is random
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check reads against tails, page supply and register-file collisions
    always_ff @(posedge clk) begin
        if (rst_n && reset_seen) begin
            for (int lane = 0; lane < 4; lane++) begin
                assert (!(read_fire[lane] && (!has_page_all[lane][read_bucket]
                          || (head_page_now[lane] == tail_page_all[lane][read_bucket]
                              && head_offset_now[lane] == tail_offset_all[lane][read_bucket]))))
                    else $error("queue_manager: lane %0d of bucket %0d read past its tail",
                                lane, read_bucket);
                for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                    assert (empty_all[lane][bucket] == (!has_page_all[lane][bucket]
                            || (head_page_all[lane][bucket] == tail_page_all[lane][bucket]
                                && head_offset_all[lane][bucket] == tail_offset_all[lane][bucket])))
                        else $error("queue_manager: empty flag of lane %0d bucket %0d is wrong", lane, bucket);
                end
                assert (!(allocate[lane] && !next_free_valid[lane]))
                    else $error("queue_manager: lane %0d has no free page for an append", lane);
                assert (!(free_valid && append_valid[lane] && append_list[lane] == free_bucket))
                    else $error("queue_manager: bucket %0d freed while lane %0d appends to it",
                                free_bucket, lane);
                assert (!(bank0_read[lane] && write_bank0[lane] && bank_read_page[lane] == write_page[lane])
                        && !(bank1_read[lane] && write_bank1[lane] && bank_read_page[lane] == write_page[lane]))
                    else $error("queue_manager: lane %0d reads and writes record page %0d together",
                                lane, bank_read_page[lane]);
                assert (!(store_incoming[lane] && buffer_valid[lane] && !write_buffered[lane]))
                    else $error("queue_manager: lane %0d link write buffer overflows", lane);
                assert (!(link_read[lane] && ram_write[lane] && link_read_word[lane] == ram_write_word[lane]))
                    else $error("queue_manager: lane %0d reads and writes link word %0d together",
                                lane, link_read_word[lane]);
            end
        end
    end
`endif

endmodule
