// Sample queue top level

module sample_queue #(
    parameter int NUM_BUCKETS = 24
) (
    // clocks and resets
    input  logic         clk_core,
    input  logic         clk_axi,
    input  logic         clk_sensor,
    input  logic         rst_core_n,
    input  logic         rst_axi_n,
    input  logic         rst_sensor_n,

    // ingest from visibility resolve
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [3:0]   in_lane_valid,
    input  logic [255:0] in_record,

    // slot credits back to resolve
    output logic         in_credit_valid,
    output logic [3:0]   in_credit_slot,

    // samples to the texture unit
    output logic         smp_valid,
    input  logic         smp_ready,
    output logic [3:0]   smp_lane_valid,
    output logic [15:0]  smp_texture,
    output logic [63:0]  smp_u,
    output logic [63:0]  smp_v,
    output logic [31:0]  smp_lod,
    output logic [47:0]  smp_tag,
    output logic         smp_last,

    // results from the texture unit
    input  logic         tex_valid,
    output logic         tex_ready,
    input  logic [3:0]   tex_lane_valid,
    input  logic [47:0]  tex_tag,
    input  logic [255:0] tex_data,

    // finished tiles
    output logic         tile_valid,
    input  logic         tile_ready,
    output logic [3:0]   tile_slot,
    output logic [3:0]   tile_quad,
    output logic [255:0] tile_data,

    // spill toward L1
    output logic         spill_valid,
    input  logic         spill_ready,
    output logic [3:0]   spill_lane_valid,
    output logic [255:0] spill_record,

    // refill from L1
    input  logic         refill_valid,
    output logic         refill_ready,
    input  logic [3:0]   refill_lane_valid,
    input  logic [255:0] refill_record,

    // AXI4-Lite slave
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out
);

    localparam int BUCKET_BITS  = $clog2(NUM_BUCKETS);
    localparam int PAGE_RESERVE = 10;

    // ------------------------------------------------------------------
    // Reset synchronizers

    logic core_rst_n;
    logic axi_rst_n;
    logic sensor_rst_n;

    reset_sync u_reset_sync_core (
        .clk     (clk_core),
        .test_mode(test_mode),
        .rst_in_n(rst_core_n),
        .rst_n   (core_rst_n)
    );

    reset_sync u_reset_sync_axi (
        .clk     (clk_axi),
        .test_mode(test_mode),
        .rst_in_n(rst_axi_n),
        .rst_n   (axi_rst_n)
    );

    reset_sync u_reset_sync_sensor (
        .clk     (clk_sensor),
        .test_mode(test_mode),
        .rst_in_n(rst_sensor_n),
        .rst_n   (sensor_rst_n)
    );

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------
    // Ingest path

    logic                        beat_valid;
    logic [3:0]                  beat_lane_valid;
    logic [255:0]                beat_record;
    logic                        beat_accept;
    logic [3:0]                  append_valid;
    logic [3:0][BUCKET_BITS-1:0] append_bucket;
    logic [255:0]                append_record;
    logic [NUM_BUCKETS-1:0]      bucket_empty;
    logic [NUM_BUCKETS-1:0]      bucket_busy;
    logic [3:0]                  alloc_valid;
    logic [3:0][BUCKET_BITS-1:0] alloc_bucket;
    logic [3:0][3:0]             alloc_weight_index;
    logic                        free_valid;
    logic [BUCKET_BITS-1:0]      free_bucket;
    logic [5:0]                  buckets_in_use;
    logic [31:0]                 free_pages;
    logic [2:0]                  count_records_in;
    logic [2:0]                  count_refill_records;
    logic                        event_stall;

    // Configuration and status
    logic [7:0]                  low_water;
    logic [7:0]                  high_water;
    logic [15:0]                 age_limit;
    logic [63:0]                 weights;
    logic                        throttled;
    logic [2:0]                  count_samples_out;
    logic [2:0]                  count_spill_records;
    logic                        spilling;
    logic                        event_tile_out;
    logic                        event_tag_error;

    ingest #(
        .PAGE_RESERVE(PAGE_RESERVE)
    ) u_ingest (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .test_enable         (scan_en),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_lane_valid       (in_lane_valid),
        .in_record           (in_record),
        .refill_valid        (refill_valid),
        .refill_ready        (refill_ready),
        .refill_lane_valid   (refill_lane_valid),
        .refill_record       (refill_record),
        .free_pages          (free_pages),
        .high_water          (high_water),
        .beat_valid          (beat_valid),
        .beat_lane_valid     (beat_lane_valid),
        .beat_record         (beat_record),
        .beat_accept         (beat_accept),
        .count_records_in    (count_records_in),
        .count_refill_records(count_refill_records),
        .event_stall         (event_stall)
    );

    bucket_match #(
        .NUM_BUCKETS(NUM_BUCKETS)
    ) u_bucket_match (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .test_enable       (scan_en),
        .beat_valid        (beat_valid),
        .beat_lane_valid   (beat_lane_valid),
        .beat_record       (beat_record),
        .beat_accept       (beat_accept),
        .append_valid      (append_valid),
        .append_bucket     (append_bucket),
        .append_record     (append_record),
        .bucket_empty      (bucket_empty),
        .bucket_busy       (bucket_busy),
        .alloc_valid       (alloc_valid),
        .alloc_bucket      (alloc_bucket),
        .alloc_weight_index(alloc_weight_index),
        .free_valid        (free_valid),
        .free_bucket       (free_bucket),
        .buckets_in_use    (buckets_in_use)
    );

    // ------------------------------------------------------------------
    // Record store and drain

    logic [3:0]                  visible_valid;
    logic [3:0][BUCKET_BITS-1:0] visible_bucket;
    logic [3:0][NUM_BUCKETS-1:0] head_offset;
    logic [3:0][NUM_BUCKETS-1:0] tail_offset;
    logic                        read_valid;
    logic [BUCKET_BITS-1:0]      read_bucket;
    logic [3:0]                  read_lanes;
    logic                        read_ok;
    logic [255:0]                read_data;

    queue_manager #(
        .NUM_BUCKETS(NUM_BUCKETS)
    ) u_queue_manager (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_enable   (scan_en),
        .append_valid  (append_valid),
        .append_bucket (append_bucket),
        .append_record (append_record),
        .free_valid    (free_valid),
        .free_bucket   (free_bucket),
        .bucket_empty  (bucket_empty),
        .visible_valid (visible_valid),
        .visible_bucket(visible_bucket),
        .head_offset   (head_offset),
        .tail_offset   (tail_offset),
        .read_valid    (read_valid),
        .read_bucket   (read_bucket),
        .read_lanes    (read_lanes),
        .read_ok       (read_ok),
        .read_data     (read_data),
        .free_pages    (free_pages)
    );

    drain_scheduler #(
        .NUM_BUCKETS (NUM_BUCKETS),
        .PAGE_RESERVE(PAGE_RESERVE)
    ) u_drain_scheduler (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .test_enable        (scan_en),
        .smp_valid          (smp_valid),
        .smp_ready          (smp_ready),
        .smp_lane_valid     (smp_lane_valid),
        .smp_texture        (smp_texture),
        .smp_u              (smp_u),
        .smp_v              (smp_v),
        .smp_lod            (smp_lod),
        .smp_tag            (smp_tag),
        .smp_last           (smp_last),
        .spill_valid        (spill_valid),
        .spill_ready        (spill_ready),
        .spill_lane_valid   (spill_lane_valid),
        .spill_record       (spill_record),
        .low_water          (low_water),
        .high_water         (high_water),
        .age_limit          (age_limit),
        .weights            (weights),
        .throttled          (throttled),
        .alloc_valid        (alloc_valid),
        .alloc_bucket       (alloc_bucket),
        .alloc_weight_index (alloc_weight_index),
        .free_valid         (free_valid),
        .free_bucket        (free_bucket),
        .visible_valid      (visible_valid),
        .visible_bucket     (visible_bucket),
        .head_offset        (head_offset),
        .tail_offset        (tail_offset),
        .free_pages         (free_pages),
        .read_valid         (read_valid),
        .read_bucket        (read_bucket),
        .read_lanes         (read_lanes),
        .read_ok            (read_ok),
        .read_data          (read_data),
        .count_samples_out  (count_samples_out),
        .count_spill_records(count_spill_records),
        .spilling           (spilling),
        .bucket_busy        (bucket_busy)
    );

    // ------------------------------------------------------------------
    // Results and tiles

    reassembly u_reassembly (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_enable    (scan_en),
        .tex_valid      (tex_valid),
        .tex_ready      (tex_ready),
        .tex_lane_valid (tex_lane_valid),
        .tex_tag        (tex_tag),
        .tex_data       (tex_data),
        .tile_valid     (tile_valid),
        .tile_ready     (tile_ready),
        .tile_slot      (tile_slot),
        .tile_quad      (tile_quad),
        .tile_data      (tile_data),
        .in_credit_valid(in_credit_valid),
        .in_credit_slot (in_credit_slot),
        .event_tile_out (event_tile_out),
        .event_tag_error(event_tag_error)
    );

    // ------------------------------------------------------------------
    // Registers and sensor

    logic [6:0] sensor_control_word;
    logic       sensor_control_write;
    logic       sensor_busy;
    logic [9:0] sensor_temperature;
    logic [7:0] sensor_voltage;
    logic       sensor_codes_valid;

    control_registers #(
        .NUM_BUCKETS(NUM_BUCKETS)
    ) u_control_registers (
        .clk_axi             (clk_axi),
        .clk_core            (clk_core),
        .axi_rst_n           (axi_rst_n),
        .core_rst_n          (core_rst_n),
        .test_enable         (scan_en),
        .axi_awvalid         (axi_awvalid),
        .axi_awready         (axi_awready),
        .axi_awaddr          (axi_awaddr),
        .axi_wvalid          (axi_wvalid),
        .axi_wready          (axi_wready),
        .axi_wdata           (axi_wdata),
        .axi_wstrb           (axi_wstrb),
        .axi_bvalid          (axi_bvalid),
        .axi_bready          (axi_bready),
        .axi_bresp           (axi_bresp),
        .axi_arvalid         (axi_arvalid),
        .axi_arready         (axi_arready),
        .axi_araddr          (axi_araddr),
        .axi_rvalid          (axi_rvalid),
        .axi_rready          (axi_rready),
        .axi_rdata           (axi_rdata),
        .axi_rresp           (axi_rresp),
        .low_water           (low_water),
        .high_water          (high_water),
        .age_limit           (age_limit),
        .weights             (weights),
        .throttled           (throttled),
        .count_records_in    (count_records_in),
        .count_samples_out   (count_samples_out),
        .count_spill_records (count_spill_records),
        .count_refill_records(count_refill_records),
        .event_stall         (event_stall),
        .event_tile_out      (event_tile_out),
        .event_tag_error     (event_tag_error),
        .spilling            (spilling),
        .buckets_in_use      (buckets_in_use),
        .sensor_control_word (sensor_control_word),
        .sensor_control_write(sensor_control_write),
        .sensor_busy         (sensor_busy),
        .sensor_temperature  (sensor_temperature),
        .sensor_voltage      (sensor_voltage),
        .sensor_codes_valid  (sensor_codes_valid)
    );

    sensor_interface u_sensor_interface (
        .clk_sensor          (clk_sensor),
        .clk_axi             (clk_axi),
        .clk_core            (clk_core),
        .sensor_rst_n        (sensor_rst_n),
        .axi_rst_n           (axi_rst_n),
        .core_rst_n          (core_rst_n),
        .test_enable         (scan_en),
        .sensor_control_word (sensor_control_word),
        .sensor_control_write(sensor_control_write),
        .sensor_busy         (sensor_busy),
        .sensor_temperature  (sensor_temperature),
        .sensor_voltage      (sensor_voltage),
        .sensor_codes_valid  (sensor_codes_valid)
    );

`ifndef SYNTHESIS
    // Check that no port hands over a beat while its domain is in reset
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            assert (!(in_valid && in_ready) && !(refill_valid && refill_ready)
                    && !(smp_valid && smp_ready) && !(spill_valid && spill_ready)
                    && !(tex_valid && tex_ready) && !(tile_valid && tile_ready) && !in_credit_valid)
                else $error("sample_queue: core port handshake while the core is in reset");
        end
    end

    always_ff @(posedge clk_axi) begin
        if (!axi_rst_n) begin
            assert (!(axi_awvalid && axi_awready) && !(axi_wvalid && axi_wready)
                    && !(axi_arvalid && axi_arready) && !axi_bvalid && !axi_rvalid)
                else $error("sample_queue: AXI handshake while the AXI domain is in reset");
        end
    end
`endif

endmodule
