// Release code of 0 taken as the limit

module temp_limit_release_zero (
    (* tap = "!u_control_registers.temp_release[%i]$_SDFFE_PP1P_/QN" *)
    input  [9:0] release_code,
    (* tap = "!u_control_registers.temp_limit[%i]$_SDFFE_PP1P_/QN" *)
    input  [9:0] limit_code,
    (* tap = "!u_control_registers.throttled$_SDFFE_PP0P_/QN" *)
    input        throttled,
    (* tap = "u_control_registers.throttled$_SDFFE_PP0P_/D" *)
    input        throttle_next,
    (* tap = "_72143_/B" *)
    input        core_reset_n,
    (* tap = "clk_core" *)
    input        clk_core,
    (* drives = "u_control_registers.temp_release[%i]$_SDFFE_PP1P_/QN", cone = "u_control_registers.throttled$_SDFFE_PP0P_/D" *)
    output [9:0] effective_release_n,
    (* drives = "u_control_registers.throttled$_SDFFE_PP0P_/D" *)
    output       throttle_next_held
);

    wire [4:0] pair_zero;
    wire       low_pairs_nonzero;
    wire       middle_pairs_nonzero;
    wire       four_pairs_zero;
    wire       release_nonzero;
    wire       release_is_zero;
    wire       release_zero_n;
    wire       low_select;
    wire       high_select;
    wire       select_changing;
    wire       take_next;
    wire       hold;
    wire       held_n;

    // Detect a release code of 0
    NOR2x1 pair_0 (.A(release_code[0]), .B(release_code[1]), .Y(pair_zero[0]));
    NOR2x1 pair_1 (.A(release_code[2]), .B(release_code[3]), .Y(pair_zero[1]));
    NOR2x1 pair_2 (.A(release_code[4]), .B(release_code[5]), .Y(pair_zero[2]));
    NOR2x1 pair_3 (.A(release_code[6]), .B(release_code[7]), .Y(pair_zero[3]));
    NOR2x1 pair_4 (.A(release_code[8]), .B(release_code[9]), .Y(pair_zero[4]));
    NAND2x1 low_pairs (.A(pair_zero[0]), .B(pair_zero[1]), .Y(low_pairs_nonzero));
    NAND2x1 middle_pairs (.A(pair_zero[2]), .B(pair_zero[3]), .Y(middle_pairs_nonzero));
    NOR2x1 four_pairs (.A(low_pairs_nonzero), .B(middle_pairs_nonzero), .Y(four_pairs_zero));
    NAND2x1 all_pairs (.A(four_pairs_zero), .B(pair_zero[4]), .Y(release_nonzero));
    INVx1 zero (.A(release_nonzero), .Y(release_is_zero));

    // Register the detect in a scan flop, which has only QN
    SDFHx1 release_zero_q (.CLK(clk_core), .D(release_is_zero), .SE(1'b0), .SI(1'b0), .QN(release_zero_n));

    // Drive the select in two groups of five, because one x1 inverter for all
    // ten multiplexers misses setup
    INVx1 select_low (.A(release_zero_n), .Y(low_select));
    INVx1 select_high (.A(release_zero_n), .Y(high_select));

    // Choose the limit or the release code for the comparator, inverted as the
    // register outputs that the comparator took are. Each multiplexer ORs the
    // release code in place of selecting it, which needs one select polarity
    // only. The two differ only where the flop is set and the release code is not
    // 0, which is a cycle in which the throttle holds its state.
    AOI22x1 choice_0 (.A1(low_select), .A2(limit_code[0]), .B1(release_code[0]), .B2(release_code[0]), .Y(effective_release_n[0]));
    AOI22x1 choice_1 (.A1(low_select), .A2(limit_code[1]), .B1(release_code[1]), .B2(release_code[1]), .Y(effective_release_n[1]));
    AOI22x1 choice_2 (.A1(low_select), .A2(limit_code[2]), .B1(release_code[2]), .B2(release_code[2]), .Y(effective_release_n[2]));
    AOI22x1 choice_3 (.A1(low_select), .A2(limit_code[3]), .B1(release_code[3]), .B2(release_code[3]), .Y(effective_release_n[3]));
    AOI22x1 choice_4 (.A1(low_select), .A2(limit_code[4]), .B1(release_code[4]), .B2(release_code[4]), .Y(effective_release_n[4]));
    AOI22x1 choice_5 (.A1(high_select), .A2(limit_code[5]), .B1(release_code[5]), .B2(release_code[5]), .Y(effective_release_n[5]));
    AOI22x1 choice_6 (.A1(high_select), .A2(limit_code[6]), .B1(release_code[6]), .B2(release_code[6]), .Y(effective_release_n[6]));
    AOI22x1 choice_7 (.A1(high_select), .A2(limit_code[7]), .B1(release_code[7]), .B2(release_code[7]), .Y(effective_release_n[7]));
    AOI22x1 choice_8 (.A1(high_select), .A2(limit_code[8]), .B1(release_code[8]), .B2(release_code[8]), .Y(effective_release_n[8]));
    AOI22x1 choice_9 (.A1(high_select), .A2(limit_code[9]), .B1(release_code[9]), .B2(release_code[9]), .Y(effective_release_n[9]));

    // Hold the throttle while the flop differs from the detect, unless in reset.
    // QN against the inverted detect gives the difference.
    XOR2x1 changing (.A(release_zero_n), .B(release_nonzero), .Y(select_changing));
    NAND2x1 next_or_reset (.A(select_changing), .B(core_reset_n), .Y(take_next));
    INVx1 hold_select (.A(take_next), .Y(hold));
    AOI22x1 hold_choice (.A1(take_next), .A2(throttle_next), .B1(hold), .B2(throttled), .Y(held_n));
    INVx1 hold_output (.A(held_n), .Y(throttle_next_held));

endmodule
