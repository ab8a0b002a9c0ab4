// Texture unit model

module texture_unit_model
    import sq_bench_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  cycle,
    input  logic         smp_valid,
    output logic         smp_ready,
    input  logic [3:0]   smp_lane_valid,
    input  logic [47:0]  smp_tag,
    output logic         tex_valid,
    input  logic         tex_ready,
    output logic [3:0]   tex_lane_valid,
    output logic [47:0]  tex_tag,
    output logic [255:0] tex_data
);

    typedef struct {
        logic [3:0]   mask;
        logic [47:0]  tags;
        longint       due;
    } request_t;

    // Settings written by the test
    ready_policy_t ready_policy = READY_ALWAYS;
    int            ready_percent = 100;
    int            latency_min = 4;
    int            latency_max = 4;
    int            gap_percent = 0;
    int            corrupt_beats = 0;
    bit            hold_results = 1'b0;

    // State
    request_t      requests [$];
    longint        last_due = 0;
    logic          ready_q = 1'b0;
    logic          valid_q = 1'b0;
    logic [3:0]    mask_q = '0;
    logic [47:0]   tag_q = '0;
    logic [255:0]  data_q = '0;
    bit            offered = 1'b0;

    assign smp_ready = ready_q;
    assign tex_valid = valid_q;
    assign tex_lane_valid = mask_q;
    assign tex_tag = tag_q;
    assign tex_data = data_q;

    function automatic bit busy();
        return offered || requests.size() != 0;
    endfunction

    // Take samples and return results in order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            valid_q <= 1'b0;
            requests.delete();
            last_due = 0;
            offered = 1'b0;
        end else begin
            if (smp_valid === 1'b1 && ready_q) begin
                request_t request;
                request.mask = smp_lane_valid;
                request.tags = smp_tag;
                request.due = longint'(cycle) + longint'($urandom_range(latency_max, latency_min));
                if (request.due < last_due) begin
                    request.due = last_due;
                end
                last_due = request.due;
                requests.push_back(request);
            end
            ready_q <= next_ready(ready_policy, ready_q, ready_percent);
            if (!valid_q || tex_ready === 1'b1) begin
                if (requests.size() != 0 && requests[0].due <= longint'(cycle) && !hold_results
                        && $urandom_range(99) >= gap_percent) begin
                    logic [47:0] tags;
                    logic [255:0] data;
                    tags = requests[0].tags;
                    if (corrupt_beats > 0) begin
                        for (int lane = 0; lane < NUM_LANES; lane++) begin
                            tags[12 * lane + 8 +: 4] = tags[12 * lane + 8 +: 4] + 4'd5;
                        end
                        corrupt_beats--;
                    end
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        data[64 * lane +: 64] = {$urandom, $urandom};
                    end
                    valid_q <= 1'b1;
                    mask_q <= requests[0].mask;
                    tag_q <= tags;
                    data_q <= data;
                    void'(requests.pop_front());
                    offered = 1'b1;
                end else begin
                    valid_q <= 1'b0;
                    offered = 1'b0;
                    mask_q <= 4'($urandom);
                    tag_q <= {$urandom, $urandom};
                    data_q <= {8{$urandom}};
                end
            end
        end
    end

endmodule
