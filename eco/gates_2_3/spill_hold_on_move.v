// Spill hold only for an episode that moves records

module spill_hold_on_move (
    (* tap = "u_drain_scheduler.spill_state[0]$_SDFFE_PP0P_/QN" *)
    input        state_0_n,
    (* tap = "u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/QN" *)
    input        state_1_n,
    (* tap = "u_drain_scheduler.spill_state[2]$_SDFFE_PP0P_/QN" *)
    input        state_2_n,
    (* tap = "_50811_/Y" *)
    input        state_2,
    (* tap = "_63121_/Y" *)
    input        choosing,
    (* tap = "_64136_/Y" *)
    input        lane_short,
    (* tap = "u_drain_scheduler.spill_state[0]$_SDFFE_PP0P_/D" *)
    input        state_0_next,
    (* tap = "u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/D" *)
    input        state_1_next,
    (* tap = "u_drain_scheduler.spill_state[2]$_SDFFE_PP0P_/D" *)
    input        state_2_next,
    (* tap = "u_drain_scheduler.best_valid$_SDFFE_PP0P_/D" *)
    input        best_valid_next,
    (* tap = "_56314_/Y" *)
    input        best_valid,
    (* tap = "_69829_/A" *)
    input        core_reset_n,
    (* tap = "_73869_/Y" *)
    input        choose_go,
    (* tap = "u_drain_scheduler.probe_busy$_DFF_P_/QN" *)
    input        probe_busy_n,
    (* tap = "u_drain_scheduler.queue_bucket[%i]$_DFFE_PP_/QN" *)
    input  [9:0] queue_bucket_n,
    (* tap = "_50878_/Y" *)
    input        queue_valid_0,
    (* tap = "_52823_/Y" *)
    input        queue_valid_1,
    (* tap = "u_drain_scheduler.best_bucket[%i]$_DFFE_PP_/QN" *)
    input  [4:0] best_n,
    (* tap = "spare_r03_c08_nand0/Y" *)
    input        settle_entry_n,
    (* tap = "_79851_/Y" *)
    input        best_load,
    (* tap = "u_drain_scheduler.scan_index[%i]$_DFFE_PP_/D" *)
    input  [4:0] scan_index_next,
    (* tap = "_55710_/Y" *)
    input        best_0,
    (* tap = "_55711_/Y" *)
    input        best_1,
    (* tap = "_56260_/Y" *)
    input        best_2,
    (* tap = "_56261_/Y" *)
    input        best_3,
    (* tap = "_52684_/Y" *)
    input        best_4,
    (* tap = "u_drain_scheduler.probe_available[%i]$_DFF_P_/QN" *)
    input  [7:0] available_n,
    (* tap = "_56826_/Y" *)
    input        available_1,
    (* tap = "_58719_/Y" *)
    input        head,
    (* tap = "_58720_/Y" *)
    input        tail,
    (* tap = "u_drain_scheduler.probe_head_offset$_DFF_P_/QN" *)
    input        head_n,
    (* tap = "u_drain_scheduler.probe_tail_offset$_DFF_P_/QN" *)
    input        tail_n,
    (* tap = "_68585_/Y" *)
    input        picked_n_0,
    (* tap = "_68573_/Y" *)
    input        picked_n_1,
    (* tap = "_68565_/Y" *)
    input        picked_n_2,
    (* tap = "_68567_/Y" *)
    input        picked_n_3,
    (* tap = "_75420_/Y" *)
    input        picked_n_4,
    (* tap = "_75402_/Y" *)
    input        picked_n_5,
    (* tap = "_68558_/Y" *)
    input        picked_n_6,
    (* tap = "_68575_/Y" *)
    input        picked_n_7,
    (* tap = "_75436_/E" *)
    input        picked_n_8,
    (* tap = "_75423_/Y" *)
    input        picked_n_9,
    (* tap = "_68561_/Y" *)
    input        picked_n_10,
    (* tap = "_68584_/Y" *)
    input        picked_n_11,
    (* tap = "_68578_/Y" *)
    input        picked_n_12,
    (* tap = "_75411_/Y" *)
    input        picked_n_13,
    (* tap = "_68582_/Y" *)
    input        picked_n_14,
    (* tap = "_75404_/Y" *)
    input        picked_n_15,
    (* tap = "_75409_/Y" *)
    input        picked_n_16,
    (* tap = "_68587_/Y" *)
    input        picked_n_17,
    (* tap = "_68571_/Y" *)
    input        picked_n_18,
    (* tap = "_68563_/Y" *)
    input        picked_n_19,
    (* tap = "_68589_/Y" *)
    input        picked_n_20,
    (* tap = "_68569_/Y" *)
    input        picked_n_21,
    (* tap = "_75415_/Y" *)
    input        picked_n_22,
    (* tap = "_68555_/Y" *)
    input        picked_n_23,
    (* drives = "_69743_/Y" *)
    output       best_blocked,
    (* drives = "spare_r02_c08_nor0/Y" *)
    output       hold_chosen,
    (* drives = "u_drain_scheduler.spill_state[0]$_SDFFE_PP0P_/D" *)
    output       state_0_taken,
    (* drives = "u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/D" *)
    output       state_1_taken,
    (* drives = "u_drain_scheduler.spill_state[2]$_SDFFE_PP0P_/D" *)
    output       state_2_taken,
    (* drives = "u_drain_scheduler.best_valid$_SDFFE_PP0P_/D" *)
    output       best_valid_kept,
    (* drives = "u_drain_scheduler.scan_index[%i]$_DFFE_PP_/D" *)
    output [4:0] scan_index,
    (* drives = "_69667_/A3" *)
    output       hold_open_0,
    (* drives = "_69668_/A2" *)
    output       hold_open_1,
    (* drives = "_69669_/A2" *)
    output       hold_open_2,
    (* drives = "_69670_/A3" *)
    output       hold_open_3,
    (* drives = "_69671_/A2" *)
    output       hold_open_4,
    (* drives = "_69672_/A3" *)
    output       hold_open_5,
    (* drives = "_69673_/A2" *)
    output       hold_open_6,
    (* drives = "_69674_/A2" *)
    output       hold_open_7,
    (* drives = "_69675_/A3" *)
    output       hold_open_8,
    (* drives = "_69676_/A2" *)
    output       hold_open_9,
    (* drives = "_69677_/A2" *)
    output       hold_open_10,
    (* drives = "_69678_/A2" *)
    output       hold_open_11,
    (* drives = "_69679_/A3" *)
    output       hold_open_12,
    (* drives = "_69680_/A2" *)
    output       hold_open_13,
    (* drives = "_69681_/A2" *)
    output       hold_open_14,
    (* drives = "_69682_/A2" *)
    output       hold_open_15,
    (* drives = "_69683_/A3" *)
    output       hold_open_16,
    (* drives = "_69684_/A2" *)
    output       hold_open_17,
    (* drives = "_69685_/A2" *)
    output       hold_open_18,
    (* drives = "_69686_/A2" *)
    output       hold_open_19,
    (* drives = "_69687_/A2" *)
    output       hold_open_20,
    (* drives = "_69688_/A2" *)
    output       hold_open_21,
    (* drives = "_69689_/A2" *)
    output       hold_open_22,
    (* drives = "_69690_/A2" *)
    output       hold_open_23
);

    wire       both_n;
    wire       majority_n;
    wire       pages_7_6;
    wire       pages_5_4;
    wire       pages_3_2;
    wire       none_high;
    wire       low_pages_n;
    wire       whole;
    wire [4:0] differ_0;
    wire [4:0] differ_1;
    wire       low_match_0;
    wire       high_match_0;
    wire       match_0_n;
    wire       top_0_n;
    wire       queued_0;
    wire       low_match_1;
    wire       high_match_1;
    wire       match_1_n;
    wire       top_1_n;
    wire       queued_1;
    wire       not_queued;
    wire       valid_reset_n;
    wire       whole_free_n;
    wire       usable_but_probe;
    wire       state_low_ones;
    wire       holding_n;
    wire       take_usable;
    wire       state_0_n_next;
    wire       state_1_n_next;
    wire       state_2_n_next;
    wire       best_valid_n_next;
    wire       redirect;
    wire       redirect_n;
    wire [4:0] scan_index_n;

    // Whole page of the best bucket in the probe registers: available plus the two
    // page offsets at least 4, that is bits 7:2 set, or bit 1 with the majority of
    // bit 0 and the offsets
    NAND2x1 head_and_tail (.A(head), .B(tail), .Y(both_n));
    AOI22x1 majority (.A1(available_n[0]), .A2(both_n), .B1(head_n), .B2(tail_n), .Y(majority_n));
    NAND2x1 high_7_6 (.A(available_n[7]), .B(available_n[6]), .Y(pages_7_6));
    NAND2x1 high_5_4 (.A(available_n[5]), .B(available_n[4]), .Y(pages_5_4));
    NAND2x1 high_3_2 (.A(available_n[3]), .B(available_n[2]), .Y(pages_3_2));
    NOR2x1 high_none (.A(pages_7_6), .B(pages_5_4), .Y(none_high));
    AOI22x1 low_pages (.A1(available_1), .A2(majority_n), .B1(pages_3_2), .B2(pages_3_2), .Y(low_pages_n));
    NAND2x1 whole_page (.A(none_high), .B(low_pages_n), .Y(whole));

    // Best bucket in either pick queue entry, from registers. Bit 4 compares a true
    // input with an inverted one, so its gate gives the match.
    XOR2x1 differ_0_0 (.A(queue_bucket_n[0]), .B(best_n[0]), .Y(differ_0[0]));
    XOR2x1 differ_0_1 (.A(queue_bucket_n[1]), .B(best_n[1]), .Y(differ_0[1]));
    XOR2x1 differ_0_2 (.A(queue_bucket_n[2]), .B(best_n[2]), .Y(differ_0[2]));
    XOR2x1 differ_0_3 (.A(queue_bucket_n[3]), .B(best_n[3]), .Y(differ_0[3]));
    XOR2x1 same_0_4 (.A(queue_bucket_n[4]), .B(best_4), .Y(differ_0[4]));
    NOR2x1 match_0_low (.A(differ_0[0]), .B(differ_0[1]), .Y(low_match_0));
    NOR2x1 match_0_high (.A(differ_0[2]), .B(differ_0[3]), .Y(high_match_0));
    NAND2x1 match_0 (.A(low_match_0), .B(high_match_0), .Y(match_0_n));
    NAND2x1 match_0_top (.A(differ_0[4]), .B(queue_valid_0), .Y(top_0_n));
    NOR2x1 queued_0_hit (.A(match_0_n), .B(top_0_n), .Y(queued_0));
    XOR2x1 differ_1_0 (.A(queue_bucket_n[5]), .B(best_n[0]), .Y(differ_1[0]));
    XOR2x1 differ_1_1 (.A(queue_bucket_n[6]), .B(best_n[1]), .Y(differ_1[1]));
    XOR2x1 differ_1_2 (.A(queue_bucket_n[7]), .B(best_n[2]), .Y(differ_1[2]));
    XOR2x1 differ_1_3 (.A(queue_bucket_n[8]), .B(best_n[3]), .Y(differ_1[3]));
    XOR2x1 same_1_4 (.A(queue_bucket_n[9]), .B(best_4), .Y(differ_1[4]));
    NOR2x1 match_1_low (.A(differ_1[0]), .B(differ_1[1]), .Y(low_match_1));
    NOR2x1 match_1_high (.A(differ_1[2]), .B(differ_1[3]), .Y(high_match_1));
    NAND2x1 match_1 (.A(low_match_1), .B(high_match_1), .Y(match_1_n));
    NAND2x1 match_1_top (.A(differ_1[4]), .B(queue_valid_1), .Y(top_1_n));
    NOR2x1 queued_1_hit (.A(match_1_n), .B(top_1_n), .Y(queued_1));
    NOR2x1 queued_none (.A(queued_0), .B(queued_1), .Y(not_queued));

    // Best bucket blocked: not valid, in reset, without a whole page, busy when the
    // probe last saw it, or queued since
    NAND2x1 valid_reset (.A(best_valid), .B(core_reset_n), .Y(valid_reset_n));
    NAND2x1 whole_free (.A(whole), .B(not_queued), .Y(whole_free_n));
    NOR2x1 usable_early (.A(valid_reset_n), .B(whole_free_n), .Y(usable_but_probe));
    NAND2x1 blocked (.A(usable_but_probe), .B(probe_busy_n), .Y(best_blocked));

    // Hold the best bucket after a choice that goes on, and after a take that keeps it
    NOR2x1 take_low (.A(state_0_n), .B(state_1_n), .Y(state_low_ones));
    AOI22x1 hold_states (.A1(choosing), .A2(lane_short), .B1(state_low_ones), .B2(state_2), .Y(holding_n));
    NOR2x1 hold_usable (.A(best_blocked), .B(holding_n), .Y(hold_chosen));

    // Go from the choice to the take cycle (code 7), keeping best_valid, and from the
    // take cycle to measuring (code 3) while the bucket stays usable
    NOR2x1 take_high (.A(state_2_n), .B(best_blocked), .Y(take_usable));
    AOI22x1 take_0 (.A1(state_0_next), .A2(state_0_next), .B1(state_low_ones), .B2(take_usable), .Y(state_0_n_next));
    INVx1 take_0_invert (.A(state_0_n_next), .Y(state_0_taken));
    AOI22x1 take_1 (.A1(state_1_next), .A2(state_1_next), .B1(state_low_ones), .B2(take_usable), .Y(state_1_n_next));
    INVx1 take_1_invert (.A(state_1_n_next), .Y(state_1_taken));
    NOR2x1 take_2 (.A(state_2_next), .B(choose_go), .Y(state_2_n_next));
    INVx1 take_2_invert (.A(state_2_n_next), .Y(state_2_taken));
    NOR2x1 keep_valid (.A(best_valid_next), .B(choose_go), .Y(best_valid_n_next));
    INVx1 keep_valid_invert (.A(best_valid_n_next), .Y(best_valid_kept));

    // Point the scan selector at the best bucket as the scan ends, unless the last
    // bucket scanned becomes the best, where it already points
    NOR2x1 redirect_when (.A(settle_entry_n), .B(best_load), .Y(redirect));
    INVx1 redirect_invert (.A(redirect), .Y(redirect_n));
    AOI22x1 index_0 (.A1(redirect), .A2(best_0), .B1(redirect_n), .B2(scan_index_next[0]), .Y(scan_index_n[0]));
    INVx1 index_0_invert (.A(scan_index_n[0]), .Y(scan_index[0]));
    AOI22x1 index_1 (.A1(redirect), .A2(best_1), .B1(redirect_n), .B2(scan_index_next[1]), .Y(scan_index_n[1]));
    INVx1 index_1_invert (.A(scan_index_n[1]), .Y(scan_index[1]));
    AOI22x1 index_2 (.A1(redirect), .A2(best_2), .B1(redirect_n), .B2(scan_index_next[2]), .Y(scan_index_n[2]));
    INVx1 index_2_invert (.A(scan_index_n[2]), .Y(scan_index[2]));
    AOI22x1 index_3 (.A1(redirect), .A2(best_3), .B1(redirect_n), .B2(scan_index_next[3]), .Y(scan_index_n[3]));
    INVx1 index_3_invert (.A(scan_index_n[3]), .Y(scan_index[3]));
    AOI22x1 index_4 (.A1(redirect), .A2(best_4), .B1(redirect_n), .B2(scan_index_next[4]), .Y(scan_index_n[4]));
    INVx1 index_4_invert (.A(scan_index_n[4]), .Y(scan_index[4]));

    // Take the reset out of each bucket's hold term, where hold_chosen now carries
    // it, and put the bucket's own pick there, so that D0 picking the bucket in the
    // choice cycle starts no hold
    assign hold_open_0 = picked_n_0;
    assign hold_open_1 = picked_n_1;
    assign hold_open_2 = picked_n_2;
    assign hold_open_3 = picked_n_3;
    assign hold_open_4 = picked_n_4;
    assign hold_open_5 = picked_n_5;
    assign hold_open_6 = picked_n_6;
    assign hold_open_7 = picked_n_7;
    assign hold_open_8 = picked_n_8;
    assign hold_open_9 = picked_n_9;
    assign hold_open_10 = picked_n_10;
    assign hold_open_11 = picked_n_11;
    assign hold_open_12 = picked_n_12;
    assign hold_open_13 = picked_n_13;
    assign hold_open_14 = picked_n_14;
    assign hold_open_15 = picked_n_15;
    assign hold_open_16 = picked_n_16;
    assign hold_open_17 = picked_n_17;
    assign hold_open_18 = picked_n_18;
    assign hold_open_19 = picked_n_19;
    assign hold_open_20 = picked_n_20;
    assign hold_open_21 = picked_n_21;
    assign hold_open_22 = picked_n_22;
    assign hold_open_23 = picked_n_23;

endmodule
