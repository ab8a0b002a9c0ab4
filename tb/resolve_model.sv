// Visibility resolve model

module resolve_model
    import sq_bench_pkg::*;
    import resolve_source_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    output logic         in_valid,
    input  logic         in_ready,
    output logic [3:0]   in_lane_valid,
    output logic [255:0] in_record,
    input  logic         in_credit_valid,
    input  logic [3:0]   in_credit_slot,
    input  logic         smp_valid,
    input  logic         smp_ready,
    input  logic [15:0]  smp_texture
);

    resolve_source source = new();
    logic          valid_q = 1'b0;
    logic [3:0]    mask_q = '0;
    logic [255:0]  record_q = '0;
    bit            offered = 1'b0;

    assign in_valid = valid_q;
    assign in_lane_valid = mask_q;
    assign in_record = record_q;

    // Processes that look between this block and the update of its outputs
    // see the blocking copy, so a beat is never missed in flight
    function automatic bit busy();
        return offered || source.queued();
    endfunction

    function automatic int credits_held();
        return source.credits_held();
    endfunction

    // Drive beats and take credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            mask_q <= '0;
            offered = 1'b0;
            source.reset();
        end else begin
            logic [3:0] mask;
            logic [255:0] records;
            if (in_credit_valid === 1'b1) begin
                source.credit_returned(in_credit_slot);
            end
            if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
                source.sampled(smp_texture);
            end
            if (!valid_q || in_ready === 1'b1) begin
                if (source.next_beat(mask, records)) begin
                    valid_q <= 1'b1;
                    mask_q <= mask;
                    record_q <= records;
                    offered = 1'b1;
                end else begin
                    valid_q <= 1'b0;
                    offered = 1'b0;
                end
            end
            source.refill_tiles();
        end
    end

endmodule
