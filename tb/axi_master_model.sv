// AXI4-Lite master model

module axi_master_model
    import sq_bench_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] cycle,
    output logic        axi_awvalid,
    input  logic        axi_awready,
    output logic [11:0] axi_awaddr,
    output logic        axi_wvalid,
    input  logic        axi_wready,
    output logic [31:0] axi_wdata,
    output logic [3:0]  axi_wstrb,
    input  logic        axi_bvalid,
    output logic        axi_bready,
    input  logic [1:0]  axi_bresp,
    output logic        axi_arvalid,
    input  logic        axi_arready,
    output logic [11:0] axi_araddr,
    input  logic        axi_rvalid,
    output logic        axi_rready,
    input  logic [31:0] axi_rdata,
    input  logic [1:0]  axi_rresp
);

    // Settings written by the test
    int          skew_max = 0;
    int          response_delay_max = 0;
    int          timeout_cycles = 4000;

    // State
    logic        awvalid_q = 1'b0;
    logic [11:0] awaddr_q = '0;
    logic        wvalid_q = 1'b0;
    logic [31:0] wdata_q = '0;
    logic [3:0]  wstrb_q = '0;
    logic        bready_q = 1'b0;
    logic        arvalid_q = 1'b0;
    logic [11:0] araddr_q = '0;
    logic        rready_q = 1'b0;

    assign axi_awvalid = awvalid_q;
    assign axi_awaddr = awaddr_q;
    assign axi_wvalid = wvalid_q;
    assign axi_wdata = wdata_q;
    assign axi_wstrb = wstrb_q;
    assign axi_bready = bready_q;
    assign axi_arvalid = arvalid_q;
    assign axi_araddr = araddr_q;
    assign axi_rready = rready_q;

    // Requests handed over by the two tasks below
    bit          write_pending = 1'b0;
    logic [11:0] write_address = '0;
    logic [31:0] write_data = '0;
    logic [3:0]  write_strobe = '0;
    logic [1:0]  write_response = '0;
    longint      write_first = 0;
    longint      write_last = 0;
    bit          write_aborted = 1'b0;
    bit          read_pending = 1'b0;
    logic [11:0] read_address = '0;
    logic [31:0] read_data = '0;
    logic [1:0]  read_response = '0;
    longint      read_first = 0;
    longint      read_last = 0;
    bit          read_aborted = 1'b0;

    typedef enum int {
        ACCESS_IDLE,
        ACCESS_REQUEST,
        ACCESS_RESPONSE
    } access_state_t;

    access_state_t write_state = ACCESS_IDLE;
    access_state_t read_state = ACCESS_IDLE;
    int            write_count = 0;
    int            address_delay = 0;
    int            data_delay = 0;
    int            write_response_delay = 0;
    bit            address_done = 1'b0;
    bit            data_done = 1'b0;
    int            read_count = 0;
    int            read_response_delay = 0;

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response, output longint first_cycle, output longint last_cycle,
                         output bit aborted);
        write_address = address;
        write_data = data;
        write_strobe = strobe;
        write_aborted = 1'b0;
        write_pending = 1'b1;
        wait (!write_pending);
        response = write_response;
        first_cycle = write_first;
        last_cycle = write_last;
        aborted = write_aborted;
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                        output longint first_cycle, output longint last_cycle, output bit aborted);
        read_address = address;
        read_aborted = 1'b0;
        read_pending = 1'b1;
        wait (!read_pending);
        data = read_data;
        response = read_response;
        first_cycle = read_first;
        last_cycle = read_last;
        aborted = read_aborted;
    endtask

    // Carry out writes, with optional skew between address and data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awvalid_q <= 1'b0;
            wvalid_q <= 1'b0;
            bready_q <= 1'b0;
            write_state = ACCESS_IDLE;
            if (write_pending) begin
                write_aborted = 1'b1;
                write_pending = 1'b0;
            end
        end else begin
            case (write_state)
                ACCESS_IDLE: begin
                    if (write_pending) begin
                        address_delay = $urandom_range(skew_max);
                        data_delay = $urandom_range(skew_max);
                        write_response_delay = $urandom_range(response_delay_max);
                        address_done = 1'b0;
                        data_done = 1'b0;
                        write_count = 0;
                        awaddr_q <= write_address;
                        wdata_q <= write_data;
                        wstrb_q <= write_strobe;
                        awvalid_q <= (address_delay == 0);
                        wvalid_q <= (data_delay == 0);
                        write_state = ACCESS_REQUEST;
                    end
                end
                ACCESS_REQUEST: begin
                    if (awvalid_q && axi_awready === 1'b1) begin
                        address_done = 1'b1;
                        awvalid_q <= 1'b0;
                        awaddr_q <= 12'($urandom);
                    end
                    if (wvalid_q && axi_wready === 1'b1) begin
                        data_done = 1'b1;
                        wvalid_q <= 1'b0;
                        wdata_q <= $urandom;
                    end
                    write_count++;
                    if (!address_done && write_count >= address_delay) begin
                        awvalid_q <= 1'b1;
                    end
                    if (!data_done && write_count >= data_delay) begin
                        wvalid_q <= 1'b1;
                    end
                    if (address_done && data_done) begin
                        write_first = longint'(cycle);
                        write_count = 0;
                        bready_q <= (write_response_delay == 0);
                        write_state = ACCESS_RESPONSE;
                    end else if (write_count > timeout_cycles) begin
                        fail($sformatf("axi: write to %h never accepted", write_address));
                        write_aborted = 1'b1;
                        write_pending = 1'b0;
                        write_state = ACCESS_IDLE;
                    end
                end
                default: begin
                    if (bready_q && axi_bvalid === 1'b1) begin
                        write_response = axi_bresp;
                        write_last = longint'(cycle);
                        bready_q <= 1'b0;
                        write_pending = 1'b0;
                        write_state = ACCESS_IDLE;
                    end else begin
                        write_count++;
                        if (write_count >= write_response_delay) begin
                            bready_q <= 1'b1;
                        end
                        if (write_count > timeout_cycles) begin
                            fail($sformatf("axi: no write response from %h", write_address));
                            write_aborted = 1'b1;
                            write_pending = 1'b0;
                            write_state = ACCESS_IDLE;
                        end
                    end
                end
            endcase
        end
    end

    // Carry out reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arvalid_q <= 1'b0;
            rready_q <= 1'b0;
            read_state = ACCESS_IDLE;
            if (read_pending) begin
                read_aborted = 1'b1;
                read_pending = 1'b0;
            end
        end else begin
            case (read_state)
                ACCESS_IDLE: begin
                    if (read_pending) begin
                        read_response_delay = $urandom_range(response_delay_max);
                        read_count = 0;
                        araddr_q <= read_address;
                        arvalid_q <= 1'b1;
                        read_state = ACCESS_REQUEST;
                    end
                end
                ACCESS_REQUEST: begin
                    read_count++;
                    if (arvalid_q && axi_arready === 1'b1) begin
                        arvalid_q <= 1'b0;
                        araddr_q <= 12'($urandom);
                        read_first = longint'(cycle);
                        read_count = 0;
                        rready_q <= (read_response_delay == 0);
                        read_state = ACCESS_RESPONSE;
                    end else if (read_count > timeout_cycles) begin
                        fail($sformatf("axi: read of %h never accepted", read_address));
                        read_aborted = 1'b1;
                        read_pending = 1'b0;
                        read_state = ACCESS_IDLE;
                    end
                end
                default: begin
                    if (rready_q && axi_rvalid === 1'b1) begin
                        read_data = axi_rdata;
                        read_response = axi_rresp;
                        read_last = longint'(cycle);
                        rready_q <= 1'b0;
                        read_pending = 1'b0;
                        read_state = ACCESS_IDLE;
                    end else begin
                        read_count++;
                        if (read_count >= read_response_delay) begin
                            rready_q <= 1'b1;
                        end
                        if (read_count > timeout_cycles) begin
                            fail($sformatf("axi: no read data from %h", read_address));
                            read_aborted = 1'b1;
                            read_pending = 1'b0;
                            read_state = ACCESS_IDLE;
                        end
                    end
                end
            endcase
        end
    end

endmodule
