// One open bucket a texture

module bucket_match_key_invariant #(
    parameter int  NUM_BUCKETS = 32,
    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
) (
    input  logic [NUM_BUCKETS-1:0]       bucket_open,
    input  logic [NUM_BUCKETS-1:0]       bucket_free,
    input  logic [NUM_BUCKETS-1:0][15:0] keys,
    input  logic                         closing_valid,
    input  logic                         closing_freed,
    input  logic [BUCKET_BITS-1:0]       closing_bucket,
    input  logic [15:0]                  closing_key,
    input  logic [3:0][BUCKET_BITS-1:0]  reserve_bucket,
    input  logic [2:0]                   reserve_count,
    input  logic [3:0]                   a1_valid,
    input  logic [3:0][15:0]             a1_texture,
    input  logic [3:0]                   a1_hit,
    input  logic [3:0]                   a1_closing,
    input  logic [BUCKET_BITS-1:0]       a1_closing_bucket,
    input  logic [3:0]                   a1_previous,
    input  logic [3:0][1:0]              a1_leader,
    input  logic [3:0]                   a2_valid,
    output logic                         holds
);

    // Clauses, each kept for reading a trace
    (* keep *) logic keys_unique;
    (* keep *) logic open_not_free;
    (* keep *) logic closing_open;
    (* keep *) logic reserve_apart;
    (* keep *) logic leaders_unique;
    (* keep *) logic misses_unopened;
    (* keep *) logic hit_or_closing;

    // Check that no two open buckets hold one texture
    always_comb begin
        keys_unique = 1'b1;
        for (int first = 0; first < NUM_BUCKETS; first++) begin
            for (int second = first + 1; second < NUM_BUCKETS; second++) begin
                if (bucket_open[first] && bucket_open[second] && keys[first] == keys[second]) begin
                    keys_unique = 1'b0;
                end
            end
        end
    end

    assign open_not_free = (bucket_open & bucket_free) == '0;

    // Check that the closing bucket is open and its key is the closing key
    assign closing_open = ~closing_valid | ((closing_bucket < NUM_BUCKETS) && bucket_open[closing_bucket]
        && keys[closing_bucket] == closing_key);

    // Check that the reserved buckets are distinct, neither open nor free
    always_comb begin
        reserve_apart = reserve_count <= 3'd4;
        for (int slot = 0; slot < 4; slot++) begin
            if (3'(slot) < reserve_count) begin
                reserve_apart &= (reserve_bucket[slot] < NUM_BUCKETS) && !bucket_open[reserve_bucket[slot]]
                    && !bucket_free[reserve_bucket[slot]];
                for (int other = slot + 1; other < 4; other++) begin
                    if (3'(other) < reserve_count && reserve_bucket[other] == reserve_bucket[slot]) begin
                        reserve_apart = 1'b0;
                    end
                end
            end
        end
    end

    // Check that two valid lanes of one texture in A1 never both lead
    always_comb begin
        leaders_unique = 1'b1;
        for (int lane = 1; lane < 4; lane++) begin
            for (int other = 0; other < lane; other++) begin
                if (a1_valid[lane] && a1_valid[other] && a1_texture[lane] == a1_texture[other]
                        && a1_leader[lane] == 2'(lane)) begin
                    leaders_unique = 1'b0;
                end
            end
        end
    end

    // Check that a valid lane in A1 that neither hit nor follows the beat ahead finds
    // its texture open at most in the closing bucket it matched, which was not freed
    always_comb begin
        misses_unopened = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
            if (a1_valid[lane] && !a1_hit[lane] && !a1_previous[lane]) begin
                for (int bucket = 0; bucket < NUM_BUCKETS; bucket++) begin
                    if (bucket_open[bucket] && keys[bucket] == a1_texture[lane]
                            && !(a1_closing[lane] && a1_closing_bucket == BUCKET_BITS'(bucket) && !closing_freed)) begin
                        misses_unopened = 1'b0;
                    end
                end
            end
        end
    end

    // Check that no lane of A1 both hit and matched the closing key while A1 or A2
    // holds a beat. Reset leaves both flags as they were, until the next beat loads A1.
    assign hit_or_closing = ((a1_valid == 4'b0000) && (a2_valid == 4'b0000)) || ((a1_hit & a1_closing) == 4'b0000);

    assign holds = keys_unique & open_not_free & closing_open & reserve_apart & leaders_unique
        & misses_unopened & hit_or_closing;

endmodule
