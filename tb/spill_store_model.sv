// L1 spill store model

module spill_store_model
    import sq_bench_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  cycle,
    input  logic         spill_valid,
    output logic         spill_ready,
    input  logic [3:0]   spill_lane_valid,
    input  logic [255:0] spill_record,
    output logic         refill_valid,
    input  logic         refill_ready,
    output logic [3:0]   refill_lane_valid,
    output logic [255:0] refill_record
);

    typedef struct {
        logic [63:0] record;
        longint      due;
    } held_t;

    // Settings written by the test
    ready_policy_t ready_policy = READY_ALWAYS;
    int            ready_percent = 100;
    int            residency = 20;
    int            gap_percent = 0;
    bit            random_grouping = 1'b1;
    bit            hold_refill = 1'b0;

    // State
    held_t         held [NUM_LANES][$];
    logic          ready_q = 1'b0;
    logic          valid_q = 1'b0;
    logic [3:0]    mask_q = '0;
    logic [255:0]  record_q = '0;
    int            offered = 0;

    assign spill_ready = ready_q;
    assign refill_valid = valid_q;
    assign refill_lane_valid = mask_q;
    assign refill_record = record_q;

    function automatic int records_held();
        int total;
        total = offered;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            total += held[lane].size();
        end
        return total;
    endfunction

    // Take spilled records and return them later on their own lanes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            valid_q <= 1'b0;
            offered = 0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                held[lane].delete();
            end
        end else begin
            logic [3:0] available;
            if (spill_valid === 1'b1 && ready_q) begin
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    if (spill_lane_valid[lane]) begin
                        held_t entry;
                        entry.record = spill_record[64 * lane +: 64];
                        entry.due = longint'(cycle) + longint'(residency);
                        held[lane].push_back(entry);
                    end
                end
            end
            ready_q <= next_ready(ready_policy, ready_q, ready_percent);
            if (!valid_q || refill_ready === 1'b1) begin
                logic [3:0] mask;
                logic [255:0] records;
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    available[lane] = held[lane].size() != 0 && held[lane][0].due <= longint'(cycle);
                end
                mask = available;
                if (random_grouping && available != 0) begin
                    do begin
                        mask = available & 4'($urandom);
                    end while (mask == 0);
                end
                records = {8{$urandom}};
                if (mask != 0 && !hold_refill && $urandom_range(99) >= gap_percent) begin
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        if (mask[lane]) begin
                            records[64 * lane +: 64] = held[lane].pop_front().record;
                        end
                    end
                    valid_q <= 1'b1;
                    mask_q <= mask;
                    record_q <= records;
                    offered = lane_count(mask);
                end else begin
                    valid_q <= 1'b0;
                    mask_q <= 4'($urandom);
                    record_q <= records;
                    offered = 0;
                end
            end
        end
    end

endmodule
