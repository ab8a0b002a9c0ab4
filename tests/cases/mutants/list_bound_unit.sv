// Ingest, bucket match and queue manager

module list_bound_unit #(
    parameter int  NUM_BUCKETS  = 32,
    parameter int  PAGE_RESERVE = 10,
    localparam int BUCKET_BITS  = $clog2(NUM_BUCKETS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        test_enable,

    // ingest and refill ports
    input  logic                        in_valid,
    output logic                        in_ready,
    input  logic [3:0]                  in_lane_valid,
    input  logic [255:0]                in_record,
    input  logic                        refill_valid,
    output logic                        refill_ready,
    input  logic [3:0]                  refill_lane_valid,
    input  logic [255:0]                refill_record,
    input  logic [7:0]                  high_water,

    // drain scheduler side
    input  logic [NUM_BUCKETS-1:0]      bucket_busy,
    output logic [3:0]                  visible_valid,
    output logic [3:0][BUCKET_BITS-1:0] visible_bucket,
    output logic [3:0][NUM_BUCKETS-1:0] head_offset,
    output logic [3:0][NUM_BUCKETS-1:0] tail_offset,
    output logic [31:0]                 free_pages,
    input  logic                        read_valid,
    input  logic [BUCKET_BITS-1:0]      read_bucket,
    input  logic [3:0]                  read_lanes,
    output logic                        read_ok,
    output logic [255:0]                read_data,

    // bucket life
    output logic                        free_valid,
    output logic [BUCKET_BITS-1:0]      free_bucket
);

    logic                        beat_valid;
    logic [3:0]                  beat_lane_valid;
    logic [255:0]                beat_record;
    logic                        beat_accept;
    logic [3:0]                  append_valid;
    logic [3:0][BUCKET_BITS-1:0] append_bucket;
    logic [255:0]                append_record;
    logic [NUM_BUCKETS-1:0]      bucket_empty;
    logic [3:0]                  alloc_valid;
    logic [3:0][BUCKET_BITS-1:0] alloc_bucket;
    logic [3:0][3:0]             alloc_weight_index;
    logic [5:0]                  buckets_in_use;
    logic [2:0]                  count_records_in;
    logic [2:0]                  count_refill_records;
    logic                        event_stall;

    ingest #(
        .PAGE_RESERVE(PAGE_RESERVE)
    ) u_ingest (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable),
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
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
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

    queue_manager #(
        .NUM_BUCKETS(NUM_BUCKETS)
    ) u_queue_manager (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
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

endmodule
