// Control and status registers

module control_registers #(
    parameter int NUM_BUCKETS = 32
) (
    input  logic         clk_axi,
    input  logic         clk_core,
    input  logic         axi_rst_n,
    input  logic         core_rst_n,
    input  logic         test_enable,

    // AXI4-Lite slave
    input  logic         axi_awvalid,
    output logic         axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    // configuration, clk_axi
    output logic [7:0]   low_water,
    output logic [7:0]   high_water,
    output logic [15:0]  age_limit,
    output logic [63:0]  weights,

    // thermal throttle, clk_core
    output logic         throttled,

    // events and status, clk_core
    input  logic [2:0]   count_records_in,
    input  logic [2:0]   count_samples_out,
    input  logic [2:0]   count_spill_records,
    input  logic [2:0]   count_refill_records,
    input  logic         event_stall,
    input  logic         event_tile_out,
    input  logic         event_tag_error,
    input  logic         spilling,
    input  logic [5:0]   buckets_in_use,

    // sensor control word, clk_axi
    output logic [6:0]   sensor_control_word,
    output logic         sensor_control_write,
    input  logic         sensor_busy,

    // sensor codes, clk_core
    input  logic [9:0]   sensor_temperature,
    input  logic [7:0]   sensor_voltage,
    input  logic         sensor_codes_valid
);

    localparam logic [1:0]  RESPONSE_OKAY = 2'd0;
    localparam logic [1:0]  RESPONSE_SLVERR = 2'd2;
    localparam logic [31:0] BLOCK_ID = 32'h5351_0001;

    // word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS = 10'h001;
    localparam logic [9:0] ADDRESS_WATER_MARKS = 10'h002;
    localparam logic [9:0] ADDRESS_AGE_LIMIT = 10'h003;
    localparam logic [9:0] ADDRESS_TEMP_LIMIT = 10'h004;
    localparam logic [9:0] ADDRESS_WEIGHTS_LO = 10'h005;
    localparam logic [9:0] ADDRESS_WEIGHTS_HI = 10'h006;
    localparam logic [9:0] ADDRESS_SENSOR_CONTROL = 10'h007;
    localparam logic [9:0] ADDRESS_SENSOR_CODES = 10'h008;
    localparam logic [6:0] ADDRESS_COUNTERS = 7'h02;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_ACCEPT,
        ACCESS_EXECUTE,
        ACCESS_RESPOND
    } access_state_t;

    // AXI port registers
    logic          awvalid_q;
    logic [11:2]   awaddr_q;
    logic          wvalid_q;
    logic [31:0]   wdata_q;
    logic [3:0]    wstrb_q;
    logic          arvalid_q;
    logic [11:2]   araddr_q;
    logic          write_ready_q;
    logic          bvalid_q;
    logic [1:0]    bresp_q;
    logic          read_ready_q;
    logic          rvalid_q;
    logic [31:0]   rdata_q;
    logic [1:0]    rresp_q;

    // access control
    access_state_t write_state;
    access_state_t read_state;
    logic [9:0]    write_index;
    logic [9:0]    read_index;
    logic          write_held_off;
    logic          write_transferred;
    logic [31:0]   write_mask;
    logic          write_to_counter;
    logic          read_from_counter;
    logic [31:0]   write_merged;
    logic          write_error;
    logic          config_write;
    logic [31:0]   read_value;
    logic          read_error;

    // configuration registers
    logic          config_enable;
    logic          config_clk;
    logic [7:0]    water_low;
    logic [7:0]    water_high;
    logic [15:0]   age_limit_value;
    logic [9:0]    temp_limit;
    logic [9:0]    temp_release;
    logic [31:0]   weights_lo;
    logic [31:0]   weights_hi;
    logic [6:0]    control_word;
    logic [31:0]   write_view;

    // counter writes
    logic          counter_write_valid;
    logic [2:0]    counter_write_select;
    logic [31:0]   counter_write_data;
    logic [31:0]   counter_write_mask;
    logic          counter_write_seen;
    logic          counter_write_pulse;

    // core registers
    logic [2:0]    records_in_step;
    logic [2:0]    samples_out_step;
    logic [2:0]    spill_step;
    logic [2:0]    refill_step;
    logic          tile_out_step;
    logic          stall_step;
    logic          tag_error_step;
    logic          spilling_q;
    logic [5:0]    buckets_in_use_q;
    logic [7:0][2:0]  counter_step;
    logic [7:0][31:0] counter_value;
    logic [31:0]   status_value;
    logic [31:0]   codes_value;

    // AXI ports

    // Register the request channels every cycle. The master holds address and
    // data stable while valid is high, so the copy taken at the handshake edge
    // is the transferred one.
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            awvalid_q <= 1'b0;
            wvalid_q <= 1'b0;
            arvalid_q <= 1'b0;
        end else begin
            awvalid_q <= axi_awvalid;
            wvalid_q <= axi_wvalid;
            arvalid_q <= axi_arvalid;
        end
    end

    always_ff @(posedge clk_axi) begin
        awaddr_q <= axi_awaddr[11:2];
        wdata_q <= axi_wdata;
        wstrb_q <= axi_wstrb;
        araddr_q <= axi_araddr[11:2];
    end

    assign axi_awready = write_ready_q & axi_rst_n;
    assign axi_wready = write_ready_q & axi_rst_n;
    assign axi_bvalid = bvalid_q & axi_rst_n;
    assign axi_bresp = bresp_q;
    assign axi_arready = read_ready_q & axi_rst_n;
    assign axi_rvalid = rvalid_q & axi_rst_n;
    assign axi_rdata = rdata_q;
    assign axi_rresp = rresp_q;

    // Write channel

    assign write_index = awaddr_q[11:2];
    assign write_to_counter = write_index[9:3] == ADDRESS_COUNTERS;
    assign write_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

    // Hold off a control word while the last one is still on its way
    assign write_held_off = write_index == ADDRESS_SENSOR_CONTROL && sensor_busy;

    // Raise both readies for one cycle once both valids are seen, so address
    // and data transfer on the same edge
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            write_state <= ACCESS_IDLE;
            write_ready_q <= 1'b0;
            bvalid_q <= 1'b0;
            bresp_q <= RESPONSE_OKAY;
        end else begin
            case (write_state)
                ACCESS_IDLE: begin
                    if (awvalid_q && wvalid_q && !write_held_off) begin
                        write_ready_q <= 1'b1;
                        write_state <= ACCESS_ACCEPT;
                    end
                end
                ACCESS_ACCEPT: begin
                    write_ready_q <= 1'b0;
                    write_state <= ACCESS_EXECUTE;
                end
                ACCESS_EXECUTE: begin
                    if (write_transferred) begin
                        bvalid_q <= 1'b1;
                        bresp_q <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
                        write_state <= ACCESS_RESPOND;
                    end else begin
                        write_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    if (axi_bready) begin
                        bvalid_q <= 1'b0;
                        write_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // Merge the enabled bytes into the register's current value
    always_comb begin
        case (write_index)
            ADDRESS_WATER_MARKS: write_view = {8'd0, water_high, 8'd0, water_low};
            ADDRESS_AGE_LIMIT: write_view = {16'd0, age_limit_value};
            ADDRESS_TEMP_LIMIT: write_view = {6'd0, temp_release, 6'd0, temp_limit};
            ADDRESS_WEIGHTS_LO: write_view = weights_lo;
            ADDRESS_WEIGHTS_HI: write_view = weights_hi;
            ADDRESS_SENSOR_CONTROL: write_view = {25'd0, control_word};
            default: write_view = '0;
        endcase
    end

    assign write_merged = (write_view & ~write_mask) | (wdata_q & write_mask);

    // Check the write
    always_comb begin
        case (write_index)
            ADDRESS_WATER_MARKS: write_error = write_merged[23:16] <= write_merged[7:0];
            ADDRESS_AGE_LIMIT: write_error = write_merged[15:0] == 16'd0;
            ADDRESS_TEMP_LIMIT: write_error = 1'b0;
            ADDRESS_WEIGHTS_LO: write_error = 1'b0;
            ADDRESS_WEIGHTS_HI: write_error = 1'b0;
            ADDRESS_SENSOR_CONTROL: write_error = 1'b0;
            default: write_error = !(write_to_counter && core_rst_n);
        endcase
    end

    // Act only on a transfer seen at the handshake edge. A master that drops
    // valid, as it does in its own reset, then leaves no write behind.
    assign write_transferred = write_state == ACCESS_EXECUTE && awvalid_q && wvalid_q;
    assign config_write = write_transferred && !write_error && !write_to_counter;
    assign sensor_control_write = config_write && write_index == ADDRESS_SENSOR_CONTROL;

    // Configuration registers

    assign config_enable = config_write || !axi_rst_n;

    clock_gate u_config_gate (
        .clk        (clk_axi),
        .enable     (config_enable),
        .test_enable(test_enable),
        .gated_clk  (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!axi_rst_n) begin
            water_low <= 8'd16;
            water_high <= 8'd32;
            age_limit_value <= 16'd256;
            temp_limit <= 10'h3ff;
            temp_release <= 10'h3ff;
            weights_lo <= '0;
            weights_hi <= '0;
            control_word <= '0;
        end else if (config_write) begin
            case (write_index)
                ADDRESS_WATER_MARKS: begin
                    water_low <= write_merged[7:0];
                    water_high <= write_merged[23:16];
                end
                ADDRESS_AGE_LIMIT: age_limit_value <= write_merged[15:0];
                ADDRESS_TEMP_LIMIT: begin
                    temp_limit <= write_merged[9:0];
                    temp_release <= write_merged[25:16];
                end
                ADDRESS_WEIGHTS_LO: weights_lo <= write_merged;
                ADDRESS_WEIGHTS_HI: weights_hi <= write_merged;
                ADDRESS_SENSOR_CONTROL: control_word <= write_merged[6:0];
                default: ;
            endcase
        end
    end

    assign low_water = water_low;
    assign high_water = water_high;
    assign age_limit = age_limit_value;
    assign weights = {weights_hi, weights_lo};
    assign sensor_control_word = control_word;

    // Counter writes

    // Hold a counter write for one AXI cycle
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            counter_write_valid <= 1'b0;
        end else begin
            counter_write_valid <= write_transferred && write_to_counter && !write_error;
        end
    end

    always_ff @(posedge clk_axi) begin
        if (write_state == ACCESS_EXECUTE) begin
            counter_write_select <= write_index[2:0];
            counter_write_data <= wdata_q;
            counter_write_mask <= write_mask;
        end
    end

    // Act in the first of the two core cycles of the write. Both clocks rise
    // together, so these paths are timed as synchronous at one core period.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            counter_write_seen <= 1'b0;
        end else begin
            counter_write_seen <= counter_write_valid;
        end
    end

    assign counter_write_pulse = counter_write_valid && !counter_write_seen;

    // Core registers

    // Register the events
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            records_in_step <= '0;
            samples_out_step <= '0;
            spill_step <= '0;
            refill_step <= '0;
            tile_out_step <= 1'b0;
            stall_step <= 1'b0;
            tag_error_step <= 1'b0;
            spilling_q <= 1'b0;
            buckets_in_use_q <= '0;
        end else begin
            records_in_step <= count_records_in;
            samples_out_step <= count_samples_out;
            spill_step <= count_spill_records;
            refill_step <= count_refill_records;
            tile_out_step <= event_tile_out;
            stall_step <= event_stall;
            tag_error_step <= event_tag_error;
            spilling_q <= spilling;
            buckets_in_use_q <= buckets_in_use;
        end
    end

    // Throttle from a valid temperature above the limit until a valid
    // temperature at or below the release temperature, or until the codes are
    // invalid. A release at or above the limit, as after reset, ends the
    // throttle at the first code that is not above the limit. Limit and
    // release are AXI registers read across the synchronous boundary.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            throttled <= 1'b0;
        end else if (!sensor_codes_valid) begin
            throttled <= 1'b0;
        end else if (sensor_temperature > temp_limit) begin
            throttled <= 1'b1;
        end else if (sensor_temperature <= temp_release) begin
            throttled <= 1'b0;
        end
    end

    // Steps in register order from 0x040
    assign counter_step[0] = records_in_step;
    assign counter_step[1] = samples_out_step;
    assign counter_step[2] = {2'd0, tile_out_step};
    assign counter_step[3] = spill_step;
    assign counter_step[4] = refill_step;
    assign counter_step[5] = {2'd0, stall_step};
    assign counter_step[6] = {2'd0, throttled};
    assign counter_step[7] = {2'd0, tag_error_step};

    // Gate each counter on its step, its write and reset. A write loads the
    // enabled bytes and drops that cycle's step.
    for (genvar counter = 0; counter < 8; counter++) begin : g_counter
        logic        counter_load;
        logic        counter_enable;
        logic        counter_clk;
        logic [31:0] count;

        assign counter_load = counter_write_pulse && counter_write_select == 3'(counter);
        assign counter_enable = counter_load || counter_step[counter] != 3'd0 || !core_rst_n;

        clock_gate u_counter_gate (
            .clk        (clk_core),
            .enable     (counter_enable),
            .test_enable(test_enable),
            .gated_clk  (counter_clk)
        );

        always_ff @(posedge counter_clk) begin
            if (!core_rst_n) begin
                count <= '0;
            end else if (counter_load) begin
                count <= (count & ~counter_write_mask) | (counter_write_data & counter_write_mask);
            end else begin
                count <= count + 32'(counter_step[counter]);
            end
        end

        assign counter_value[counter] = count;
    end

    assign status_value = {18'd0, buckets_in_use_q, 4'd0, sensor_codes_valid, sensor_busy, spilling_q,
        throttled};
    assign codes_value = {sensor_codes_valid, 13'd0, sensor_voltage, sensor_temperature};

    // Read channel

    assign read_index = araddr_q[11:2];
    assign read_from_counter = read_index[9:3] == ADDRESS_COUNTERS;

    // Select the register. Core registers read straight across the
    // synchronous clock boundary.
    always_comb begin
        read_value = '0;
        read_error = 1'b0;
        case (read_index)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = status_value;
            ADDRESS_WATER_MARKS: read_value = {8'd0, water_high, 8'd0, water_low};
            ADDRESS_AGE_LIMIT: read_value = {16'd0, age_limit_value};
            ADDRESS_TEMP_LIMIT: read_value = {6'd0, temp_release, 6'd0, temp_limit};
            ADDRESS_WEIGHTS_LO: read_value = weights_lo;
            ADDRESS_WEIGHTS_HI: read_value = weights_hi;
            ADDRESS_SENSOR_CONTROL: read_value = {sensor_busy, 24'd0, control_word};
            ADDRESS_SENSOR_CODES: read_value = codes_value;
            default: begin
                if (read_from_counter) begin
                    read_value = counter_value[read_index[2:0]];
                end else begin
                    read_error = 1'b1;
                end
            end
        endcase
        if ((read_index == ADDRESS_STATUS || read_index == ADDRESS_SENSOR_CODES || read_from_counter)
            && !core_rst_n) begin
            read_error = 1'b1;
        end
        if (read_error) begin
            read_value = '0;
        end
    end

    // Raise the read ready for one cycle once the address is seen
    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            read_state <= ACCESS_IDLE;
            read_ready_q <= 1'b0;
            rvalid_q <= 1'b0;
            rdata_q <= '0;
            rresp_q <= RESPONSE_OKAY;
        end else begin
            case (read_state)
                ACCESS_IDLE: begin
                    if (arvalid_q) begin
                        read_ready_q <= 1'b1;
                        read_state <= ACCESS_ACCEPT;
                    end
                end
                ACCESS_ACCEPT: begin
                    read_ready_q <= 1'b0;
                    read_state <= ACCESS_EXECUTE;
                end
                ACCESS_EXECUTE: begin
                    if (arvalid_q) begin
                        rvalid_q <= 1'b1;
                        rdata_q <= read_value;
                        rresp_q <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
                        read_state <= ACCESS_RESPOND;
                    end else begin
                        read_state <= ACCESS_IDLE;
                    end
                end
                default: begin
                    if (axi_rready) begin
                        rvalid_q <= 1'b0;
                        read_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // Assertions

    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            assert (!(axi_bvalid || axi_rvalid))
                else $error("AXI response while the AXI domain is in reset");
        end
    end

`ifndef SYNTHESIS
    // Check the bucket count only once the core domain has been reset, because its
    // state is arbitrary before the first reset
    logic core_reset_seen = 1'b0;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            core_reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_rst_n && core_reset_seen) begin
            assert (32'(buckets_in_use) <= NUM_BUCKETS)
                else $error("more buckets in use than exist");
        end
    end
`endif

endmodule
