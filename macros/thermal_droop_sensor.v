// Thermal and droop sensor model

module thermal_droop_sensor (
    input  wire       CLK,
    input  wire       EN,
    input  wire [5:0] TRIM,
    output reg  [9:0] TEMP,
    output reg  [7:0] VOLT,
    output reg        STROBE
);

    reg [2:0] cycle;

    always @(posedge CLK) begin
        if (EN) begin
            // Count CLK cycles while enabled
            cycle <= cycle + 3'd1;

            // Drive new codes on every eighth cycle
            if (cycle == 3'd7) begin
                TEMP <= sensor_stimulus_pkg::temp_code + {4'd0, TRIM};
                VOLT <= sensor_stimulus_pkg::volt_code;
                STROBE <= 1'b1;
            end else begin
                STROBE <= 1'b0;
            end
        end else begin
            // Hold the codes and restart the count while disabled
            cycle <= 3'd0;
            STROBE <= 1'b0;
        end
    end

endmodule
