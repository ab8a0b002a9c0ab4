// Page budget of one lane

module list_bound_invariant #(
    parameter int  NUM_BUCKETS = 32,
    parameter int  LANE        = 0,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic [NUM_BUCKETS-1:0][8:0] held,
    input  logic [3:0]                  visible_valid,
    input  logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    input  logic [NUM_BUCKETS-1:0]      has_page,
    input  logic [3:0][NUM_BUCKETS-1:0] head_offset,
    input  logic [3:0][NUM_BUCKETS-1:0] tail_offset,
    input  logic [31:0]                 free_pages,
    input  logic [3:0]                  allocated,
    input  logic [3:0]                  head_release,
    input  logic [3:0]                  tail_release,
    input  logic [3:0]                  allocate,
    input  logic [3:0][BUCKET_BITS-1:0] append_bucket,
    input  logic [3:0]                  read_fire,
    input  logic [3:0]                  crossing,
    input  logic [BUCKET_BITS-1:0]      read_bucket,
    input  logic                        free_valid,
    input  logic [BUCKET_BITS-1:0]      free_bucket,
    input  logic                        ingest_allowed,
    input  logic                        refill_allowed,
    input  logic                        in_ready_q,
    input  logic                        refill_ready_q,
    input  logic                        port_valid,
    input  logic [3:0]                  port_lanes,
    input  logic                        skid_valid,
    input  logic [3:0]                  skid_lanes,
    input  logic                        refill_port_valid,
    input  logic [3:0]                  refill_port_lanes,
    input  logic [3:0]                  a1_valid,
    input  logic [3:0]                  a2_valid,
    output logic                        holds
);

    // Clauses, each kept for reading a trace
    (* keep *) logic supplied;
    (* keep *) logic ready_free;
    (* keep *) logic accounted;
    (* keep *) logic listed;
    (* keep *) logic summed;
    (* keep *) logic bounded;

    logic [7:0] free_count;
    logic [3:0] in_flight;
    logic [3:0] may_load;

    // Count the beats that can still append to the lane: those in the
    // pipeline, and one for each ready or permission flag that can still let
    // a beat in. A permission flag rises only while every lane has 10 free
    // pages or more, enough for the two allocations that the count still owes,
    // five places in A1, A2 and the port registers or their readies, the two
    // flags and the page that is kept free.
    assign free_count = free_pages[8*LANE +: 8];
    assign in_flight = 4'(a2_valid[LANE]) + 4'(a1_valid[LANE]) + 4'(port_valid & port_lanes[LANE])
        + 4'(skid_valid & skid_lanes[LANE]) + 4'(refill_port_valid & refill_port_lanes[LANE]);
    assign may_load = 4'(in_ready_q) + 4'(ingest_allowed) + 4'(refill_ready_q) + 4'(refill_allowed);
    assign supplied = 12'(free_count) >= 12'd1 + 12'(allocated[LANE]) + 12'(in_flight) + 12'(may_load);

    // Check that a ready register is high only with room behind it
    assign ready_free = ~(in_ready_q & port_valid & skid_valid) & ~(refill_ready_q & refill_port_valid);

    // Follow the pages of every list in a binary tree of registers, with the
    // root at 1 and list b at NUM_BUCKETS + b, so that each clause adds two
    // terms. A list gains a page when an append allocates one, and loses one
    // when a read leaves its head page or the bucket is freed. The registers
    // count modulo 2**13, which no sum of lists reaches, so that a node equals
    // its children whatever the events.
    logic [2*NUM_BUCKETS-1:1][12:0] pages;
    logic [2*NUM_BUCKETS-1:1][12:0] change;

    always_comb begin
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            logic gained;
            logic lost;

            gained = allocate[LANE] & (append_bucket[LANE] == BUCKET_BITS'(bucket));
            lost = (read_fire[LANE] & crossing[LANE] & (read_bucket == BUCKET_BITS'(bucket)))
                | (free_valid & (free_bucket == BUCKET_BITS'(bucket)) & has_page[bucket]);
            change[NUM_BUCKETS + bucket] = 13'(gained) - 13'(lost);
        end
        for (int node = NUM_BUCKETS - 1; node >= 1; node--) begin
            change[node] = change[2 * node] + change[2 * node + 1];
        end
    end

    always_ff @(posedge clk) begin
        for (int node = 1; node < 2 * NUM_BUCKETS; node++) begin
            if (!rst_n) begin
                pages[node] <= '0;
            end else begin
                pages[node] <= pages[node] + change[node];
            end
        end
    end

    // Check each list against its leaf in half pages: the records held and
    // shown, plus two, plus the head's read slot, less the tail's written slot
    always_comb begin
        listed = 1'b1;
        bounded = 1'b1;
        for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
            logic       shown;
            logic [9:0] records;

            shown = visible_valid[LANE] & (visible_bucket[LANE] == BUCKET_BITS'(bucket));
            records = 10'(held[bucket]) + 10'(shown);
            if (has_page[bucket]) begin
                listed &= 14'(records) + 14'd2 + 14'(head_offset[LANE][bucket]) - 14'(tail_offset[LANE][bucket])
                    == 14'd2 * 14'(pages[NUM_BUCKETS + bucket]);
            end else begin
                listed &= (records == 10'd0) & (pages[NUM_BUCKETS + bucket] == 13'd0);
            end
            bounded &= held[bucket] <= 9'd254;
        end
    end

    // Check each node against its children, and the root against the free
    // pages. Released pages return to the free count a cycle later, and
    // allocations leave it a cycle later.
    always_comb begin
        summed = 1'b1;
        for (int node = 1; node < NUM_BUCKETS; node++) begin
            summed &= pages[node] == pages[2 * node] + pages[2 * node + 1];
        end
    end

    assign accounted = 14'(pages[1]) + 14'(free_count) + 14'(head_release[LANE]) + 14'(tail_release[LANE])
        <= 14'd128 + 14'(allocated[LANE]);

    assign holds = supplied & ready_free & accounted & listed & summed & bounded;

endmodule
