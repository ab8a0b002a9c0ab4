// Sample queue bench definitions

package sq_bench_pkg;

    localparam int NUM_LANES       = 4;
    localparam int NUM_SLOTS       = 16;
    localparam int QUADS_PER_TILE  = 16;
    localparam int PIXELS_PER_TILE = 64;
    localparam int NUM_PIXELS      = NUM_SLOTS * PIXELS_PER_TILE;
    localparam int PAGES_PER_LANE  = 128;
    localparam int BATCH_SAMPLES   = 32;
    localparam int BATCH_LANE      = 8;
    localparam int LATENCY_CYCLES  = 8;
    localparam int MIN_BUCKETS     = 24;

    // Register map
    localparam logic [11:0] REG_ID              = 12'h000;
    localparam logic [11:0] REG_STATUS          = 12'h004;
    localparam logic [11:0] REG_WATER_MARKS     = 12'h008;
    localparam logic [11:0] REG_AGE_LIMIT       = 12'h00C;
    localparam logic [11:0] REG_TEMP_LIMIT      = 12'h010;
    localparam logic [11:0] REG_WEIGHTS_LO      = 12'h014;
    localparam logic [11:0] REG_WEIGHTS_HI      = 12'h018;
    localparam logic [11:0] REG_SENSOR_CONTROL  = 12'h01C;
    localparam logic [11:0] REG_SENSOR_CODES    = 12'h020;
    localparam logic [11:0] REG_RECORDS_IN      = 12'h040;
    localparam logic [11:0] REG_SAMPLES_OUT     = 12'h044;
    localparam logic [11:0] REG_TILES_OUT       = 12'h048;
    localparam logic [11:0] REG_SPILL_RECORDS   = 12'h04C;
    localparam logic [11:0] REG_REFILL_RECORDS  = 12'h050;
    localparam logic [11:0] REG_STALL_CYCLES    = 12'h054;
    localparam logic [11:0] REG_THROTTLE_CYCLES = 12'h058;
    localparam logic [11:0] REG_TAG_ERRORS      = 12'h05C;

    localparam logic [31:0] ID_VALUE = 32'h5351_0001;

    localparam logic [1:0] RESP_OKAY   = 2'd0;
    localparam logic [1:0] RESP_SLVERR = 2'd2;

    // Counter indices, in register order
    localparam int CNT_RECORDS_IN      = 0;
    localparam int CNT_SAMPLES_OUT     = 1;
    localparam int CNT_TILES_OUT       = 2;
    localparam int CNT_SPILL_RECORDS   = 3;
    localparam int CNT_REFILL_RECORDS  = 4;
    localparam int CNT_STALL_CYCLES    = 5;
    localparam int CNT_THROTTLE_CYCLES = 6;
    localparam int CNT_TAG_ERRORS      = 7;
    localparam int NUM_COUNTERS        = 8;

    // STATUS fields
    localparam int STATUS_THROTTLED   = 0;
    localparam int STATUS_SPILLING    = 1;
    localparam int STATUS_SENSOR_BUSY = 2;
    localparam int STATUS_CODES_VALID = 3;

    typedef struct packed {
        logic [15:0] texture;
        logic [7:0]  lod;
        logic [3:0]  slot;
        logic [3:0]  quad;
        logic [15:0] v;
        logic [15:0] u;
    } record_t;

    typedef enum int {
        READY_ALWAYS,
        READY_TOGGLE,
        READY_RANDOM,
        READY_HELD_LOW
    } ready_policy_t;

    int unsigned error_count = 0;
    int unsigned error_limit = 5;

    // Bench cycle, for messages of the probes
    longint bench_cycle = 0;

    // Register-file clocks seen by the probes
    bit     probe_core_live = 1'b0;
    int     probe_gates = 0;
    longint probe_gate_cycles = 0;
    longint probe_gate_pulses = 0;

    // Bucket close race watched by the RTL probes
    int          probe_buckets = 0;
    logic [15:0] race_texture = '0;
    longint      race_cycle = -1;
    int          race_bucket = -1;

    // Buckets marked closing while a beat of the watched key is in A1
    logic [15:0] key_texture = '0;
    bit          key_watch = 1'b0;
    bit          probe_key_closed [64];

    // Buckets that spill beats took records from, and those left with none available
    int          probe_spill_buckets = 0;
    bit          probe_spill_taken [64];
    bit          probe_spill_emptied [64];

    // Link write buffer events counted by the RTL probes, a lane each
    typedef enum int {
        LINK_READ,
        LINK_READ_MEETS_WRITE,
        LINK_READ_MEETS_BUFFER,
        LINK_MERGE,
        LINK_FORWARD,
        LINK_FORWARD_MERGED,
        LINK_SAME_WRITE,
        LINK_EVENTS
    } link_event_t;

    int          probe_links = 0;
    longint      probe_link_count [LINK_EVENTS][4];
    link_event_t link_required [4] = '{LINK_READ_MEETS_WRITE, LINK_READ_MEETS_BUFFER, LINK_MERGE, LINK_FORWARD};

    function automatic string link_event_name(int event_index);
        case (event_index)
            LINK_READ:              return "link reads";
            LINK_READ_MEETS_WRITE:  return "read and write of one word";
            LINK_READ_MEETS_BUFFER: return "read of a buffered word";
            LINK_MERGE:             return "merged writes";
            LINK_FORWARD:           return "forwarded";
            LINK_FORWARD_MERGED:    return "forwarded after a merge";
            default:                return "taken from the same write";
        endcase
    endfunction

    // Report a failed check and stop after a few
    function automatic void fail(string message);
        error_count++;
        $display("BENCH FAIL t=%0t %s", $time, message);
        if (error_count >= error_limit) begin
            $display("BENCH FAIL %0d errors, stopping", error_count);
            $finish;
        end
    endfunction

    function automatic int pixel_key(logic [3:0] slot, logic [3:0] quad, int lane);
        return int'(slot) * PIXELS_PER_TILE + int'(quad) * NUM_LANES + lane;
    endfunction

    function automatic logic [31:0] counter_address(int index);
        return REG_RECORDS_IN + 12'(4 * index);
    endfunction

    function automatic string counter_name(int index);
        case (index)
            CNT_RECORDS_IN:      return "RECORDS_IN";
            CNT_SAMPLES_OUT:     return "SAMPLES_OUT";
            CNT_TILES_OUT:       return "TILES_OUT";
            CNT_SPILL_RECORDS:   return "SPILL_RECORDS";
            CNT_REFILL_RECORDS:  return "REFILL_RECORDS";
            CNT_STALL_CYCLES:    return "STALL_CYCLES";
            CNT_THROTTLE_CYCLES: return "THROTTLE_CYCLES";
            default:             return "TAG_ERRORS";
        endcase
    endfunction

    function automatic int lane_count(logic [3:0] mask);
        return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
    endfunction

    // Draw a ready under a policy
    function automatic logic next_ready(ready_policy_t policy, logic current, int percent);
        case (policy)
            READY_ALWAYS:   return 1'b1;
            READY_TOGGLE:   return !current;
            READY_RANDOM:   return ($urandom_range(99) < percent);
            default:        return 1'b0;
        endcase
    endfunction

endpackage
