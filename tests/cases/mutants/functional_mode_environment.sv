// Functional mode

module functional_mode_environment (
    output logic drive_test_enable
);

    // Hold scan off, because the clock gates' test pin is tied low outside scan
    assign drive_test_enable = 1'b0;

endmodule
