// ID revision 2

module id_revision (
    (* tap = "_61838_/Y" *)
    input  index_high_zero,
    (* tap = "u_control_registers.araddr_q[2]$_DFF_P_/QN" *)
    input  index_low_zero,
    (* tap = "_72804_/A3" *)
    input  load_n,
    (* tap = "_72804_/A1" *)
    input  axi_reset_n,
    (* tap = "u_control_registers.rdata_q[0]$_SDFFE_PP0P_/D" *)
    input  read_data_0,
    (* tap = "u_control_registers.rdata_q[1]$_SDFFE_PP0P_/D" *)
    input  read_data_1,
    (* drives = "u_control_registers.rdata_q[0]$_SDFFE_PP0P_/D" *)
    output read_data_0_revised,
    (* drives = "u_control_registers.rdata_q[1]$_SDFFE_PP0P_/D" *)
    output read_data_1_revised
);

    wire id_address_n;
    wire id_read;
    wire read_data_0_n;
    wire read_data_1_revised_n;

    // Decode a read of the ID register as it loads the read data
    NAND2x1 id_address (.A(index_high_zero), .B(index_low_zero), .Y(id_address_n));
    NOR2x1 id_load (.A(id_address_n), .B(load_n), .Y(id_read));

    // Clear bit 0 and set bit 1 of the loaded value, except in reset
    INVx1 bit_0_invert (.A(read_data_0), .Y(read_data_0_n));
    NOR2x1 bit_0_clear (.A(read_data_0_n), .B(id_read), .Y(read_data_0_revised));
    AOI22x1 bit_1_set (.A1(read_data_1), .A2(read_data_1), .B1(id_read), .B2(axi_reset_n), .Y(read_data_1_revised_n));
    INVx1 bit_1_invert (.A(read_data_1_revised_n), .Y(read_data_1_revised));

endmodule
