// Ingest port and refill merge

module ingest #(
    parameter int PAGE_RESERVE = 10
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    // ingest port
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [3:0]   in_lane_valid,
    input  logic [255:0] in_record,

    // refill port
    input  logic         refill_valid,
    output logic         refill_ready,
    input  logic [3:0]   refill_lane_valid,
    input  logic [255:0] refill_record,

    // page levels
    input  logic [31:0]  free_pages,
    input  logic [7:0]   high_water,

    // beat into A1
    output logic         beat_valid,
    output logic [3:0]   beat_lane_valid,
    output logic [255:0] beat_record,
    input  logic         beat_accept,

    // counter events
    output logic [2:0]   count_records_in,
    output logic [2:0]   count_refill_records,
    output logic         event_stall
);

    logic         ingest_allowed;
    logic         refill_allowed;
    logic         in_ready_q;
    logic         refill_ready_q;

    logic         port_valid;
    logic [3:0]   port_lanes;
    logic [255:0] port_record;
    logic         skid_valid;
    logic [3:0]   skid_lanes;
    logic [255:0] skid_record;
    logic         refill_port_valid;
    logic [3:0]   refill_port_lanes;
    logic [255:0] refill_port_record;

    logic         in_load;
    logic         refill_load;
    logic         pop;
    logic         pop_in;
    logic         pop_refill;
    logic         port_taken;
    logic         port_load;
    logic         skid_load;
    logic         port_valid_next;
    logic         skid_valid_next;
    logic         refill_port_valid_next;

    logic         port_clk;
    logic         skid_clk;
    logic         refill_clk;

    // Page levels
    // A lane below the reserve could run out of pages for the records already in
    // flight, so ingest stops there. Refill also needs the reserve when HIGH_WATER is low.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ingest_allowed <= 1'b1;
            refill_allowed <= 1'b0;
        end else begin
            ingest_allowed <= 1'b1;
            refill_allowed <= 1'b1;
            for (int lane = 0; lane < 4; lane++) begin
                if (free_pages[8*lane +: 8] < 8'(PAGE_RESERVE)) begin
                    ingest_allowed <= 1'b0;
                    refill_allowed <= 1'b0;
                end
                if (free_pages[8*lane +: 8] <= high_water) begin
                    refill_allowed <= 1'b0;
                end
            end
        end
    end

    // Handshakes
    assign in_ready = in_ready_q & rst_n;
    assign refill_ready = refill_ready_q & rst_n;
    assign in_load = in_valid & in_ready & (|in_lane_valid);
    assign refill_load = refill_valid & refill_ready & (|refill_lane_valid);

    // Head of the merge, refill first
    assign beat_valid = refill_port_valid | skid_valid | port_valid;
    assign pop = beat_valid & beat_accept;
    assign pop_refill = pop & refill_port_valid;
    assign pop_in = pop & ~refill_port_valid;

    always_comb begin
        if (refill_port_valid) begin
            beat_lane_valid = refill_port_lanes;
            beat_record = refill_port_record;
        end else if (skid_valid) begin
            beat_lane_valid = skid_lanes;
            beat_record = skid_record;
        end else begin
            beat_lane_valid = port_lanes;
            beat_record = port_record;
        end
    end

    // Port and skid enables
    // A waiting beat moves to the skid in every cycle with in_ready_q high,
    // whether a beat arrives or not, so that neither enable sees the pins.
    assign port_taken = pop_in & ~skid_valid;
    assign skid_load = in_ready_q & port_valid & ~skid_valid & ~pop_in;
    assign port_load = in_ready_q & (~port_valid | port_taken | skid_load);

    always_comb begin
        skid_valid_next = skid_valid;
        port_valid_next = port_valid;
        if (skid_valid) begin
            if (pop_in) begin
                skid_valid_next = 1'b0;
            end
        end else if (pop_in) begin
            port_valid_next = 1'b0;
        end
        if (skid_load) begin
            skid_valid_next = 1'b1;
            port_valid_next = 1'b0;
        end
        if (in_load) begin
            port_valid_next = 1'b1;
        end
    end

    assign refill_port_valid_next = refill_load | (refill_port_valid & ~pop_refill);

    // Valid bits and registered readies
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            refill_port_valid <= 1'b0;
            in_ready_q <= 1'b1;
            refill_ready_q <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;
            refill_port_valid <= refill_port_valid_next;
            in_ready_q <= ingest_allowed & ~(port_valid_next & skid_valid_next);
            refill_ready_q <= refill_allowed & ~refill_port_valid_next;
        end
    end

    // Port registers
    clock_gate u_gate_port (
        .clk        (clk),
        .enable     (port_load | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_lanes <= in_lane_valid;
        port_record <= in_record;
    end

    clock_gate u_gate_skid (
        .clk        (clk),
        .enable     (skid_load | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_lanes <= port_lanes;
        skid_record <= port_record;
    end

    // The refill register is empty while refill_ready is high, so it loads in every such cycle
    clock_gate u_gate_refill (
        .clk        (clk),
        .enable     (refill_ready_q | ~rst_n),
        .test_enable(test_enable),
        .gated_clk  (refill_clk)
    );

    always_ff @(posedge refill_clk) begin
        refill_port_lanes <= refill_lane_valid;
        refill_port_record <= refill_record;
    end

    // Counter events, one cycle late
    logic       in_loaded;
    logic       refill_loaded;
    logic       in_valid_seen;
    logic       in_ready_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_loaded <= 1'b0;
            refill_loaded <= 1'b0;
            in_valid_seen <= 1'b0;
            in_ready_seen <= 1'b0;
        end else begin
            in_loaded <= in_load;
            refill_loaded <= refill_load;
            in_valid_seen <= in_valid;
            in_ready_seen <= in_ready;
        end
    end

    assign count_records_in = in_loaded
        ? 3'(port_lanes[0]) + 3'(port_lanes[1]) + 3'(port_lanes[2]) + 3'(port_lanes[3])
        : 3'd0;
    assign count_refill_records = refill_loaded
        ? 3'(refill_port_lanes[0]) + 3'(refill_port_lanes[1])
          + 3'(refill_port_lanes[2]) + 3'(refill_port_lanes[3])
        : 3'd0;
    assign event_stall = in_valid_seen & ~in_ready_seen & rst_n;

`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    // Judge nothing before the first reset has acted, since the start state is random
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Check the handshakes in reset
    always_ff @(posedge clk) begin
        assert (rst_n || !(in_valid && in_ready))
            else $error("ingest: in_* handshake while the core is in reset");
        assert (rst_n || !(refill_valid && refill_ready))
            else $error("ingest: refill_* handshake while the core is in reset");
        assert (!(reset_seen && in_load && skid_valid && port_valid))
            else $error("ingest: beat accepted with both port registers full");
        assert (!(reset_seen && rst_n && in_load && !port_load))
            else $error("ingest: beat accepted while the port register is closed");
        assert (!(reset_seen && rst_n && in_ready_q && port_valid && skid_valid))
            else $error("ingest: in_ready high with both port registers full");
    end
`endif

endmodule
