// Spill settle cycle and its hold

module spill_choice_settle (
    (* tap = "u_drain_scheduler.spill_state[0]$_SDFFE_PP0P_/QN" *)
    input  state_0_n,
    (* tap = "u_drain_scheduler.spill_state[1]$_SDFFE_PP0P_/QN" *)
    input  state_1_n,
    (* tap = "u_drain_scheduler.spill_state[2]$_SDFFE_PP0P_/QN" *)
    input  state_2_n,
    (* tap = "!u_drain_scheduler.best_valid$_SDFFE_PP0P_/QN" *)
    input  best_valid,
    (* tap = "_63120_/Y" *)
    input  scanning_n,
    (* tap = "_64993_/Y" *)
    input  last_probe_n,
    (* tap = "_74331_/A1" *)
    input  core_reset_n,
    (* tap = "_64508_/Y" *)
    input  state_2_other_n,
    (* tap = "_76327_/B2" *)
    input  state_1_next,
    (* drives = "_74331_/C" *)
    output state_2_other,
    (* drives = "_76327_/B2" *)
    output state_1_settled,
    (* drives = "_63122_/Y" *)
    output hold_best
);

    wire scan_ending;
    wire settle_entry_n;
    wire state_high;
    wire settled_n;
    wire hold_best_n;

    // Enter SPILL_SETTLE (code 6) where the scan entered SPILL_CHOOSE (code 2). Both
    // codes have bit 1 set and bit 0 clear, so only bit 2 changes. The term joins the
    // input of bit 2 that holds no long path.
    NOR2x1 scan_end (.A(scanning_n), .B(last_probe_n), .Y(scan_ending));
    NAND2x1 settle_entry (.A(scan_ending), .B(core_reset_n), .Y(settle_entry_n));
    NAND2x1 state_2_entry (.A(state_2_other_n), .B(settle_entry_n), .Y(state_2_other));

    // Leave SPILL_SETTLE for SPILL_CHOOSE, which sets bit 1 where release 2.1 went idle
    NOR2x1 settle_code (.A(state_2_n), .B(state_1_n), .Y(state_high));
    AOI22x1 settle_exit (.A1(state_high), .A2(state_0_n), .B1(state_1_next), .B2(state_1_next), .Y(settled_n));
    INVx1 settle_exit_invert (.A(settled_n), .Y(state_1_settled));

    // Hold the best bucket in SPILL_SETTLE and SPILL_CHOOSE only, the codes with bit 1
    // set and bit 0 clear
    NAND2x1 hold_valid (.A(state_0_n), .B(best_valid), .Y(hold_best_n));
    NOR2x1 hold_codes (.A(state_1_n), .B(hold_best_n), .Y(hold_best));

endmodule
