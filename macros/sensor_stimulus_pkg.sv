// Sensor stimulus codes

package sensor_stimulus_pkg;

    // Start at mid-range codes that a testbench may overwrite
    logic [9:0] temp_code = 10'd512;
    logic [7:0] volt_code = 8'd128;

endpackage
