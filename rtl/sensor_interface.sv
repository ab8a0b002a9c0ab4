// Sensor interface

module sensor_interface (
    input  logic        clk_sensor,
    input  logic        clk_axi,
    input  logic        clk_core,
    input  logic        sensor_rst_n,
    input  logic        axi_rst_n,
    input  logic        core_rst_n,
    input  logic        test_enable,

    // sensor control word, clk_axi
    input  logic [6:0]  sensor_control_word,
    input  logic        sensor_control_write,
    output logic        sensor_busy,

    // sensor codes, clk_core
    output logic [9:0]  sensor_temperature,
    output logic [7:0]  sensor_voltage,
    output logic        sensor_codes_valid
);

    // sensor macro pins
    logic        macro_enable;
    logic [5:0]  macro_trim;
    logic [9:0]  macro_temperature;
    logic [7:0]  macro_voltage;
    logic        macro_strobe;

    // sensor domain
    logic        enable_drive;
    logic [5:0]  trim_drive;
    logic [9:0]  capture_temperature;
    logic [7:0]  capture_voltage;
    logic        capture_valid;
    logic        capture_fresh;
    logic        code_request;
    logic [9:0]  code_held_temperature;
    logic [7:0]  code_held_voltage;
    logic        code_held_valid;
    logic        code_ack_sensor;
    logic        code_send;
    logic        control_request_sensor;
    logic        control_ack;
    logic        word_wanted;
    logic        core_active_sensor;

    // AXI domain
    logic        control_request;
    logic [6:0]  control_held;
    logic        control_ack_axi;
    logic        sensor_active_axi;
    logic        word_wanted_axi;
    logic        send_pending;
    logic [4:0]  settle_count;
    logic        settled;
    logic        control_send;

    // core domain
    logic        code_request_core;
    logic        sensor_active_core;
    logic        core_settle_first;
    logic        core_settled;
    logic        code_armed;
    logic        code_ack;
    logic        code_take;
    logic        codes_enable;
    logic        codes_clk;

    thermal_droop_sensor u_sensor_macro (
        .CLK   (clk_sensor),
        .EN    (macro_enable),
        .TRIM  (macro_trim),
        .TEMP  (macro_temperature),
        .VOLT  (macro_voltage),
        .STROBE(macro_strobe)
    );

    // Sensor domain

    // Capture the codes on the edge after the strobe
    always_ff @(posedge clk_sensor) begin
        if (!sensor_rst_n) begin
            capture_temperature <= '0;
            capture_voltage <= '0;
            capture_valid <= 1'b0;
        end else if (macro_strobe) begin
            capture_temperature <= macro_temperature;
            capture_voltage <= macro_voltage;
            capture_valid <= 1'b1;
        end
    end

    // Send the latest capture whenever the code handshake is idle. Leaving
    // reset with a fresh capture sends one word with valid low first.
    assign code_send = !code_request && !code_ack_sensor && capture_fresh && core_active_sensor;

    // Crossing: core reset state, core to sensor, two-flop synchronizer of a
    // level. It resets to 1 so that the word sent on leaving sensor reset is
    // not dropped before the real value arrives.
    sync_cell #(
        .WIDTH      (1),
        .RESET_VALUE(1'b1)
    ) u_core_active_sync (
        .clk     (clk_sensor),
        .rst_n   (sensor_rst_n),
        .data_in (core_rst_n),
        .data_out(core_active_sensor)
    );

    // Drop a capture that is waiting while the core is in reset, so that the
    // core never takes codes strobed before its reset
    always_ff @(posedge clk_sensor) begin
        if (!sensor_rst_n) begin
            capture_fresh <= 1'b1;
        end else if (!core_active_sensor) begin
            capture_fresh <= 1'b0;
        end else if (macro_strobe) begin
            capture_fresh <= 1'b1;
        end else if (code_send) begin
            capture_fresh <= 1'b0;
        end
    end

    always_ff @(posedge clk_sensor) begin
        if (!sensor_rst_n) begin
            code_request <= 1'b0;
        end else if (code_send) begin
            code_request <= 1'b1;
        end else if (code_ack_sensor) begin
            code_request <= 1'b0;
        end
    end

    // Keep the held codes out of reset. A reset that cleared them could change
    // them under a request that the core is still sampling.
    always_ff @(posedge clk_sensor) begin
        if (code_send) begin
            code_held_temperature <= capture_temperature;
            code_held_voltage <= capture_voltage;
            code_held_valid <= capture_valid;
        end
    end

    // Crossing: code acknowledge, core to sensor, two-flop synchronizer
    sync_cell u_code_ack_sync (
        .clk     (clk_sensor),
        .rst_n   (sensor_rst_n),
        .data_in (code_ack),
        .data_out(code_ack_sensor)
    );

    // Crossing: control request, AXI to sensor, two-flop synchronizer of the
    // request of a four-phase handshake with held data
    sync_cell u_control_request_sync (
        .clk     (clk_sensor),
        .rst_n   (sensor_rst_n),
        .data_in (control_request),
        .data_out(control_request_sensor)
    );

    // Crossing: control word, AXI to sensor, held data sampled only while the
    // synchronized request is up
    always_ff @(posedge clk_sensor) begin
        if (!sensor_rst_n) begin
            enable_drive <= 1'b0;
            trim_drive <= '0;
            control_ack <= 1'b0;
            word_wanted <= 1'b1;
        end else if (control_request_sensor && !control_ack) begin
            enable_drive <= control_held[0];
            trim_drive <= control_held[6:1];
            control_ack <= 1'b1;
            word_wanted <= 1'b0;
        end else if (!control_request_sensor) begin
            control_ack <= 1'b0;
        end
    end

    // Drive the pins low from the first cycle of reset, one edge before the
    // flops clear
    assign macro_enable = enable_drive & sensor_rst_n;
    assign macro_trim = trim_drive & {6{sensor_rst_n}};

    // AXI domain

    // Crossing: control acknowledge, sensor to AXI, two-flop synchronizer
    sync_cell u_control_ack_sync (
        .clk     (clk_axi),
        .rst_n   (axi_rst_n),
        .data_in (control_ack),
        .data_out(control_ack_axi)
    );

    // Crossing: sensor reset state, sensor to AXI, two-flop synchronizer of a
    // level
    sync_cell u_sensor_active_axi_sync (
        .clk     (clk_axi),
        .rst_n   (axi_rst_n),
        .data_in (sensor_rst_n),
        .data_out(sensor_active_axi)
    );

    // Crossing: request for the control word, sensor to AXI, two-flop
    // synchronizer of a level that falls when the word is taken
    sync_cell u_word_wanted_sync (
        .clk     (clk_axi),
        .rst_n   (axi_rst_n),
        .data_in (word_wanted),
        .data_out(word_wanted_axi)
    );

    // Wait 32 AXI cycles after reset before the first request. A request cut
    // short by the AXI reset can still raise the acknowledge up to four sensor
    // cycles later, and it must not be taken for the answer to the next one.
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            settle_count <= '0;
        end else if (!settled) begin
            settle_count <= settle_count + 5'd1;
        end
    end

    assign settled = &settle_count;

    // Start a transfer when a word is due and the handshake is back at rest
    assign control_send = settled && sensor_active_axi && !control_request && !control_ack_axi
        && (send_pending || word_wanted_axi);

    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            send_pending <= 1'b1;
        end else if (sensor_control_write) begin
            send_pending <= 1'b1;
        end else if (control_send) begin
            send_pending <= 1'b0;
        end
    end

    // Drop the request while the sensor domain is in reset, which asks for
    // the word again when it leaves
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            control_request <= 1'b0;
        end else if (!sensor_active_axi) begin
            control_request <= 1'b0;
        end else if (control_send) begin
            control_request <= 1'b1;
        end else if (control_ack_axi) begin
            control_request <= 1'b0;
        end
    end

    // Keep the held word out of reset, for the same reason as the held codes
    always_ff @(posedge clk_axi) begin
        if (control_send) begin
            control_held <= sensor_control_word;
        end
    end

    assign sensor_busy = sensor_active_axi
        && (send_pending || word_wanted_axi || (control_request && !control_ack_axi));

    // Core domain

    // Crossing: code request, sensor to core, two-flop synchronizer of the
    // request of a four-phase handshake with held data
    sync_cell u_code_request_sync (
        .clk     (clk_core),
        .rst_n   (core_rst_n),
        .data_in (code_request),
        .data_out(code_request_core)
    );

    // Crossing: sensor reset state, sensor to core, two-flop synchronizer of
    // a level
    sync_cell u_sensor_active_core_sync (
        .clk     (clk_core),
        .rst_n   (core_rst_n),
        .data_in (sensor_rst_n),
        .data_out(sensor_active_core)
    );

    // Wait until the request synchronizer holds a real value after reset
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_settle_first <= 1'b0;
            core_settled <= 1'b0;
        end else begin
            core_settle_first <= 1'b1;
            core_settled <= core_settle_first;
        end
    end

    // Acknowledge a request that was already up when the core left reset,
    // but drop its codes. They belong to a strobe before the reset.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            code_armed <= 1'b0;
        end else if (core_settled && !code_request_core) begin
            code_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            code_ack <= 1'b0;
        end else if (core_settled && code_request_core) begin
            code_ack <= 1'b1;
        end else if (!code_request_core) begin
            code_ack <= 1'b0;
        end
    end

    assign code_take = core_settled && code_armed && code_request_core && !code_ack
        && sensor_active_core;

    // Gate the core copy of the codes
    assign codes_enable = code_take || !sensor_active_core || !core_rst_n;

    clock_gate u_codes_gate (
        .clk        (clk_core),
        .enable     (codes_enable),
        .test_enable(test_enable),
        .gated_clk  (codes_clk)
    );

    // Crossing: codes, sensor to core, held data sampled only while the
    // synchronized request is up. Clear the copy while the sensor domain is in
    // reset.
    always_ff @(posedge codes_clk) begin
        if (!core_rst_n || !sensor_active_core) begin
            sensor_temperature <= '0;
            sensor_voltage <= '0;
            sensor_codes_valid <= 1'b0;
        end else begin
            sensor_temperature <= code_held_valid ? code_held_temperature : '0;
            sensor_voltage <= code_held_valid ? code_held_voltage : '0;
            sensor_codes_valid <= code_held_valid;
        end
    end

    // Assertions

`ifndef SYNTHESIS
    logic        code_request_last;
    logic [18:0] code_held_last;
    logic        control_request_last;
    logic [6:0]  control_held_last;
    logic        sensor_reset_seen = 1'b0;
    logic        axi_reset_seen = 1'b0;

    // Judge nothing before each domain's reset has acted, since the start state is random
    always_ff @(posedge clk_sensor) begin
        if (!sensor_rst_n) begin
            sensor_reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            axi_reset_seen <= 1'b1;
        end
    end

    // Check held data against the previous cycle while the request is up
    always_ff @(posedge clk_sensor) begin
        code_request_last <= code_request;
        code_held_last <= {code_held_valid, code_held_voltage, code_held_temperature};
        if (sensor_reset_seen && sensor_rst_n && code_request && code_request_last) begin
            assert ({code_held_valid, code_held_voltage, code_held_temperature} == code_held_last)
                else $error("sensor codes changed under a request");
        end
    end

    always_ff @(posedge clk_axi) begin
        control_request_last <= control_request;
        control_held_last <= control_held;
        if (axi_reset_seen && axi_rst_n && control_request && control_request_last) begin
            assert (control_held == control_held_last)
                else $error("sensor control word changed under a request");
        end
    end
`endif

endmodule
