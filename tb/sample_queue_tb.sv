// Sample queue testbench

module sample_queue_tb;

    import sq_bench_pkg::*;
    import sq_reference_pkg::*;

    // Run settings
    string test_name = "workload";
    real   period_ns = 1.0;
    real   sensor_period_ns = 10.0;
    real   sensor_offset_ns = 3.37;
    real   sensor_stretch_ns = 0.0;
    int    core_reset_cycles = 40;
    int    axi_reset_cycles = 8;
    int    sensor_reset_cycles = 8;
    int    seed = 1;
    bit    probes_bound = 1'b0;
    longint timeout_cycles = 200000;

    // Clocks and resets
    logic clk_core = 1'b0;
    logic clk_axi = 1'b0;
    logic clk_sensor = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_axi_n = 1'b0;
    logic rst_sensor_n = 1'b0;

    logic [63:0] core_cycle = '0;

    // Design ports
    logic         in_valid;
    logic         in_ready;
    logic [3:0]   in_lane_valid;
    logic [255:0] in_record;
    logic         in_credit_valid;
    logic [3:0]   in_credit_slot;
    logic         smp_valid;
    logic         smp_ready;
    logic [3:0]   smp_lane_valid;
    logic [15:0]  smp_texture;
    logic [63:0]  smp_u;
    logic [63:0]  smp_v;
    logic [31:0]  smp_lod;
    logic [47:0]  smp_tag;
    logic         smp_last;
    logic         tex_valid;
    logic         tex_ready;
    logic [3:0]   tex_lane_valid;
    logic [47:0]  tex_tag;
    logic [255:0] tex_data;
    logic         tile_valid;
    logic         tile_ready;
    logic [3:0]   tile_slot;
    logic [3:0]   tile_quad;
    logic [255:0] tile_data;
    logic         spill_valid;
    logic         spill_ready;
    logic [3:0]   spill_lane_valid;
    logic [255:0] spill_record;
    logic         refill_valid;
    logic         refill_ready;
    logic [3:0]   refill_lane_valid;
    logic [255:0] refill_record;
    logic         axi_awvalid;
    logic         axi_awready;
    logic [11:0]  axi_awaddr;
    logic         axi_wvalid;
    logic         axi_wready;
    logic [31:0]  axi_wdata;
    logic [3:0]   axi_wstrb;
    logic         axi_bvalid;
    logic         axi_bready;
    logic [1:0]   axi_bresp;
    logic         axi_arvalid;
    logic         axi_arready;
    logic [11:0]  axi_araddr;
    logic         axi_rvalid;
    logic         axi_rready;
    logic [31:0]  axi_rdata;
    logic [1:0]   axi_rresp;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    sample_queue_model model;
    bit test_started = 1'b0;
    bit test_finished = 1'b0;

    // Generate the core and AXI clocks with aligned rising edges. Each edge is
    // placed from time 0 rather than from the edge before, so a period that is
    // no whole number of picoseconds (0.909 ns) keeps its mean and the ratio to
    // the sensor clock stays exact.
    initial begin
        longint half_periods = 0;
        forever begin
            half_periods++;
            #(real'(half_periods) * period_ns / 2.0 - $realtime);
            clk_core = !clk_core;
            if (clk_core) begin
                clk_axi = !clk_axi;
            end
        end
    end

    // Publish the cycle count and the core state for the probes between edges
    always @(negedge clk_core) begin
        bench_cycle = longint'(core_cycle);
        probe_core_live = core_live;
        if (core_live) begin
            probe_gate_cycles++;
        end
    end

    // Generate the sensor clock with its own phase
    initial begin
        #(sensor_offset_ns);
        forever begin
            #(sensor_period_ns / 2.0 + sensor_stretch_ns);
            sensor_stretch_ns = 0.0;
            clk_sensor = !clk_sensor;
        end
    end

    // Keep the scan inputs moving in functional mode
    always @(posedge clk_core) begin
        scan_in <= 8'($urandom);
    end

    sample_queue dut (
        .clk_core         (clk_core),
        .clk_axi          (clk_axi),
        .clk_sensor       (clk_sensor),
        .rst_core_n       (rst_core_n),
        .rst_axi_n        (rst_axi_n),
        .rst_sensor_n     (rst_sensor_n),
        .in_valid         (in_valid),
        .in_ready         (in_ready),
        .in_lane_valid    (in_lane_valid),
        .in_record        (in_record),
        .in_credit_valid  (in_credit_valid),
        .in_credit_slot   (in_credit_slot),
        .smp_valid        (smp_valid),
        .smp_ready        (smp_ready),
        .smp_lane_valid   (smp_lane_valid),
        .smp_texture      (smp_texture),
        .smp_u            (smp_u),
        .smp_v            (smp_v),
        .smp_lod          (smp_lod),
        .smp_tag          (smp_tag),
        .smp_last         (smp_last),
        .tex_valid        (tex_valid),
        .tex_ready        (tex_ready),
        .tex_lane_valid   (tex_lane_valid),
        .tex_tag          (tex_tag),
        .tex_data         (tex_data),
        .tile_valid       (tile_valid),
        .tile_ready       (tile_ready),
        .tile_slot        (tile_slot),
        .tile_quad        (tile_quad),
        .tile_data        (tile_data),
        .spill_valid      (spill_valid),
        .spill_ready      (spill_ready),
        .spill_lane_valid (spill_lane_valid),
        .spill_record     (spill_record),
        .refill_valid     (refill_valid),
        .refill_ready     (refill_ready),
        .refill_lane_valid(refill_lane_valid),
        .refill_record    (refill_record),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awaddr       (axi_awaddr),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bresp        (axi_bresp),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_araddr       (axi_araddr),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // Partner resets follow the core and AXI resets, releasing so that
    // partners drive in the first cycle after the block leaves reset
    logic core_partner_first = 1'b0;
    logic core_partner_rst_n = 1'b0;
    logic axi_partner_first = 1'b0;
    logic axi_partner_rst_n = 1'b0;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_partner_first <= 1'b0;
            core_partner_rst_n <= 1'b0;
        end else begin
            core_partner_first <= 1'b1;
            core_partner_rst_n <= core_partner_first;
        end
    end

    always @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
            axi_partner_first <= 1'b0;
            axi_partner_rst_n <= 1'b0;
        end else begin
            axi_partner_first <= 1'b1;
            axi_partner_rst_n <= axi_partner_first;
        end
    end

    resolve_model resolve (
        .clk            (clk_core),
        .rst_n          (core_partner_rst_n),
        .in_valid       (in_valid),
        .in_ready       (in_ready),
        .in_lane_valid  (in_lane_valid),
        .in_record      (in_record),
        .in_credit_valid(in_credit_valid),
        .in_credit_slot (in_credit_slot),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_texture    (smp_texture)
    );

    texture_unit_model texture_unit (
        .clk           (clk_core),
        .rst_n         (core_partner_rst_n),
        .cycle         (core_cycle),
        .smp_valid     (smp_valid),
        .smp_ready     (smp_ready),
        .smp_lane_valid(smp_lane_valid),
        .smp_tag       (smp_tag),
        .tex_valid     (tex_valid),
        .tex_ready     (tex_ready),
        .tex_lane_valid(tex_lane_valid),
        .tex_tag       (tex_tag),
        .tex_data      (tex_data)
    );

    tile_consumer_model tile_consumer (
        .clk       (clk_core),
        .rst_n     (core_partner_rst_n),
        .tile_valid(tile_valid),
        .tile_ready(tile_ready),
        .tile_quad (tile_quad)
    );

    spill_store_model spill_store (
        .clk              (clk_core),
        .rst_n            (core_partner_rst_n),
        .cycle            (core_cycle),
        .spill_valid      (spill_valid),
        .spill_ready      (spill_ready),
        .spill_lane_valid (spill_lane_valid),
        .spill_record     (spill_record),
        .refill_valid     (refill_valid),
        .refill_ready     (refill_ready),
        .refill_lane_valid(refill_lane_valid),
        .refill_record    (refill_record)
    );

    axi_master_model axi (
        .clk        (clk_axi),
        .rst_n      (axi_partner_rst_n),
        .cycle      (core_cycle),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_awaddr (axi_awaddr),
        .axi_wvalid (axi_wvalid),
        .axi_wready (axi_wready),
        .axi_wdata  (axi_wdata),
        .axi_wstrb  (axi_wstrb),
        .axi_bvalid (axi_bvalid),
        .axi_bready (axi_bready),
        .axi_bresp  (axi_bresp),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_araddr (axi_araddr),
        .axi_rvalid (axi_rvalid),
        .axi_rready (axi_rready),
        .axi_rdata  (axi_rdata),
        .axi_rresp  (axi_rresp)
    );

    // Reset windows, counted in edges of each domain's own clock. Handshake
    // outputs must be low from the fourth edge after the port falls up to the
    // third edge after it rises, and the domain runs from the fourth edge on.
    int  core_low_edges = 0;
    int  core_high_edges = 0;
    bit  core_reset_reached = 1'b0;
    bit  core_must_be_low = 1'b0;
    bit  core_live = 1'b0;
    longint core_live_since = 0;
    int  axi_low_edges = 0;
    int  axi_high_edges = 0;
    bit  axi_reset_reached = 1'b0;
    bit  axi_must_be_low = 1'b0;
    bit  axi_live = 1'b0;
    int  sensor_high_edges = 0;
    bit  sensor_live = 1'b0;

    function automatic domain_state_t core_domain_state();
        if (core_live) begin
            return DOMAIN_RUNNING;
        end
        return core_must_be_low ? DOMAIN_IN_RESET : DOMAIN_CHANGING;
    endfunction

    // Throughput window
    bit     measuring = 1'b0;
    longint measured_cycles = 0;
    longint measured_records = 0;
    longint measured_samples = 0;
    longint measured_ready_low = 0;
    longint total_records = 0;
    longint total_samples = 0;
    longint total_spilled = 0;
    longint total_refilled = 0;
    longint wide_beats = 0;
    longint last_progress = 0;

    // Previous cycle, for the hold rules of the block's own valids
    logic         held_smp_valid = 1'b0;
    logic [3:0]   held_smp_mask = '0;
    logic [15:0]  held_smp_texture = '0;
    logic [63:0]  held_smp_u = '0;
    logic [63:0]  held_smp_v = '0;
    logic [31:0]  held_smp_lod = '0;
    logic [47:0]  held_smp_tag = '0;
    logic         held_smp_last = 1'b0;
    logic         held_tile_valid = 1'b0;
    logic [3:0]   held_tile_slot = '0;
    logic [3:0]   held_tile_quad = '0;
    logic [255:0] held_tile_data = '0;
    logic         held_spill_valid = 1'b0;
    logic [3:0]   held_spill_mask = '0;
    logic [255:0] held_spill_record = '0;
    bit           held_core_live = 1'b0;

    function automatic logic [255:0] lane_bits(logic [3:0] mask, int width);
        logic [255:0] bits;
        bits = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            if (mask[lane]) begin
                for (int bit_index = 0; bit_index < width; bit_index++) begin
                    bits[width * lane + bit_index] = 1'b1;
                end
            end
        end
        return bits;
    endfunction

    // Check the hold rule on every valid the block drives
    function automatic void check_holds();
        if (!held_core_live) begin
            return;
        end
        if (held_smp_valid) begin
            if (smp_valid !== 1'b1 || smp_lane_valid !== held_smp_mask || smp_texture !== held_smp_texture
                    || smp_last !== held_smp_last
                    || (smp_u & lane_bits(held_smp_mask, 16)) !== (held_smp_u & lane_bits(held_smp_mask, 16))
                    || (smp_v & lane_bits(held_smp_mask, 16)) !== (held_smp_v & lane_bits(held_smp_mask, 16))
                    || (smp_lod & lane_bits(held_smp_mask, 8)) !== (held_smp_lod & lane_bits(held_smp_mask, 8))
                    || (smp_tag & lane_bits(held_smp_mask, 12)) !== (held_smp_tag & lane_bits(held_smp_mask, 12))) begin
                fail("smp: beat changed or dropped before smp_ready");
            end
        end
        if (held_tile_valid) begin
            if (tile_valid !== 1'b1 || tile_slot !== held_tile_slot || tile_quad !== held_tile_quad
                    || tile_data !== held_tile_data) begin
                fail("tile: beat changed or dropped before tile_ready");
            end
        end
        if (held_spill_valid) begin
            if (spill_valid !== 1'b1 || spill_lane_valid !== held_spill_mask
                    || (spill_record & lane_bits(held_spill_mask, 64)) !== (held_spill_record & lane_bits(held_spill_mask, 64))) begin
                fail("spill: beat changed or dropped before spill_ready");
            end
        end
    endfunction

    // Note the beats still waiting for their ready
    function automatic void note_holds();
        held_core_live = core_live;
        held_smp_valid = smp_valid === 1'b1 && smp_ready !== 1'b1;
        held_smp_mask = smp_lane_valid;
        held_smp_texture = smp_texture;
        held_smp_u = smp_u;
        held_smp_v = smp_v;
        held_smp_lod = smp_lod;
        held_smp_tag = smp_tag;
        held_smp_last = smp_last;
        held_tile_valid = tile_valid === 1'b1 && tile_ready !== 1'b1;
        held_tile_slot = tile_slot;
        held_tile_quad = tile_quad;
        held_tile_data = tile_data;
        held_spill_valid = spill_valid === 1'b1 && spill_ready !== 1'b1;
        held_spill_mask = spill_lane_valid;
        held_spill_record = spill_record;
    endfunction

    // Drain idle check. A record is due at smp_* eight cycles after it was
    // accepted, counted only in cycles in which the ingest pipeline could move
    // (in_ready high and no refill beat taken), so that a stall or a refill
    // ahead of a beat in the skid register delays its due cycle.
    longint ingest_clock = 0;
    longint ingest_clock_at [longint];
    longint last_spill_cycle = -1000;
    int     smp_ready_run = 0;
    longint idle_cycles [$];
    string  idle_reasons [$];
    longint idle_checked = 0;
    longint idle_failed = 0;
    longint idle_first = -1;
    string  drain_phase = "start";

    // Record the ingest clock at each acceptance
    function automatic void note_ingest(bit taken, bit held);
        if (taken) begin
            ingest_clock_at[model.cycle] = ingest_clock;
        end
        if (!held) begin
            ingest_clock++;
        end
    endfunction

    // Ingest cycles since the oldest queued record was accepted
    function automatic longint oldest_age();
        longint oldest;
        oldest = model.oldest_append();
        if (oldest >= model.cycle || !ingest_clock_at.exists(oldest)) begin
            return -1;
        end
        return ingest_clock - ingest_clock_at[oldest];
    endfunction

    // Fail an idle sample port with smp_ready high and a record due, unless a
    // spill beat came within 16 cycles before it or 8 after it, or the block
    // may be throttled
    function automatic void check_idle_drain();
        longint age;
        string place;
        smp_ready_run = smp_ready === 1'b1 ? smp_ready_run + 1 : 0;
        if (spill_valid === 1'b1) begin
            last_spill_cycle = model.cycle;
        end
        age = oldest_age();
        if (smp_ready === 1'b1 && age >= LATENCY_CYCLES && !model.throttle_possible && !model.throttle_required) begin
            idle_checked++;
            if (smp_valid !== 1'b1) begin
                idle_cycles.push_back(model.cycle);
                place = "between batches";
                if (model.batch_open) begin
                    place = "inside a batch";
                end
                idle_reasons.push_back($sformatf("%s, smp_ready high for %0d cycles, %s, the oldest record %s due %0d cycles ago",
                    drain_phase, smp_ready_run, place,
                    model.oldest_text(), age - LATENCY_CYCLES));
            end
        end
        while (idle_cycles.size() != 0 && idle_cycles[0] + 8 < model.cycle) begin
            if (last_spill_cycle + 16 < idle_cycles[0]) begin
                idle_failed++;
                if (idle_first < 0) begin
                    idle_first = idle_cycles[0];
                end
                if (idle_failed <= 3) begin
                    fail($sformatf("smp: no beat in cycle %0d (%s)", idle_cycles[0], idle_reasons[0]));
                end else if (idle_failed <= 20) begin
                    $display("idle: no beat in cycle %0d (%s)", idle_cycles[0], idle_reasons[0]);
                end
            end
            void'(idle_cycles.pop_front());
            void'(idle_reasons.pop_front());
        end
    endfunction

    // Drain of a backlog, from its first beat to the beat that takes its last record
    bit     backlog_watch = 1'b0;
    longint backlog_mark = 0;
    longint backlog_first = -1;
    longint backlog_last = -1;
    longint backlog_samples = 0;

    // Name the traffic phase for the idle check's messages
    function automatic void enter_phase(string name);
        drain_phase = name;
        $display("%s", name);
    endfunction

    // Spill and refill transfers of the last cycles, for their rate rules
    logic [1:0] spill_transfers_before = '0;
    logic       refill_transfer_before = 1'b0;

    // Watch every core-domain port at each core edge
    always @(posedge clk_core) begin
        logic in_taken;
        logic refill_taken;
        logic [255:0] smp_tag_bits;
        logic spill_transfer_now;
        logic refill_transfer_now;

        if (!rst_core_n) begin
            core_low_edges++;
            core_high_edges = 0;
            if (core_low_edges == 1) begin
                model.reset_core();
            end
            if (core_low_edges >= 3) begin
                core_reset_reached = 1'b1;
            end
        end else begin
            core_low_edges = 0;
            if (core_high_edges < 1000000) begin
                core_high_edges++;
            end
        end
        core_must_be_low = (!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_reset_reached && core_high_edges <= 3);
        core_live = rst_core_n && core_reset_reached && core_high_edges >= 4;
        if (rst_core_n && core_high_edges == 4) begin
            core_live_since = longint'(core_cycle);
        end

        if (core_must_be_low) begin
            if (in_ready !== 1'b0 || smp_valid !== 1'b0 || tex_ready !== 1'b0 || tile_valid !== 1'b0
                    || spill_valid !== 1'b0 || refill_ready !== 1'b0 || in_credit_valid !== 1'b0) begin
                fail($sformatf("core in reset: in_ready %b smp_valid %b tex_ready %b tile_valid %b spill_valid %b refill_ready %b in_credit_valid %b",
                    in_ready, smp_valid, tex_ready, tile_valid, spill_valid, refill_ready, in_credit_valid));
            end
        end

        if (!core_live) begin
            spill_transfers_before = '0;
            refill_transfer_before = 1'b0;
        end
        if (core_live) begin
            if ($isunknown({in_ready, in_credit_valid, smp_valid, tex_ready, tile_valid, spill_valid, refill_ready})) begin
                fail("unknown control output of the core domain");
            end
            if (tex_ready !== 1'b1) begin
                fail("tex_ready low with the core out of reset");
            end
            smp_tag_bits = lane_bits(smp_lane_valid, 12);
            if (smp_valid === 1'b1 && $isunknown({smp_lane_valid, smp_texture, smp_last,
                    smp_tag & smp_tag_bits[47:0]})) begin
                fail("smp: unknown payload");
            end
            if (tile_valid === 1'b1 && $isunknown({tile_slot, tile_quad, tile_data})) begin
                fail("tile: unknown payload");
            end
            if (spill_valid === 1'b1 && $isunknown({spill_lane_valid, spill_record & lane_bits(spill_lane_valid, 64)})) begin
                fail("spill: unknown payload");
            end
            if (in_credit_valid === 1'b1 && $isunknown(in_credit_slot)) begin
                fail("in_credit_slot unknown");
            end
            check_holds();
            check_idle_drain();

            // Check the spill rate of two beats in three cycles and the refill rate of one in two
            spill_transfer_now = spill_valid === 1'b1 && spill_ready === 1'b1;
            refill_transfer_now = refill_valid === 1'b1 && refill_ready === 1'b1;
            if (spill_transfer_now && (&spill_transfers_before)) begin
                fail("spill: a third beat transfers within three cycles");
            end
            if (refill_transfer_now && refill_transfer_before) begin
                fail("refill: beats taken in two cycles in a row");
            end
            spill_transfers_before = {spill_transfers_before[0], spill_transfer_now};
            refill_transfer_before = refill_transfer_now;

            model.credit(in_credit_valid, in_credit_slot);
            model.spill_watch(spill_valid);
            if (backlog_watch && smp_valid === 1'b1 && smp_ready === 1'b1 && model.oldest_append() < backlog_mark) begin
                if (backlog_first < 0) begin
                    backlog_first = model.cycle;
                end
                backlog_last = model.cycle;
                backlog_samples += lane_count(smp_lane_valid);
            end
            if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
                model.sample(smp_lane_valid, smp_texture, smp_u, smp_v, smp_lod, smp_tag, smp_last);
                total_samples += lane_count(smp_lane_valid);
                if (lane_count(smp_lane_valid) > 2) begin
                    wide_beats++;
                end
                last_progress = longint'(core_cycle);
            end
            if (spill_valid === 1'b1 && spill_ready === 1'b1) begin
                model.spill(spill_lane_valid, spill_record);
                total_spilled += lane_count(spill_lane_valid);
                last_progress = longint'(core_cycle);
            end
            if (tile_valid === 1'b1 && tile_ready === 1'b1) begin
                model.tile(tile_slot, tile_quad, tile_data);
                last_progress = longint'(core_cycle);
            end
            if (tex_valid === 1'b1 && tex_ready === 1'b1) begin
                model.result(tex_lane_valid, tex_tag, tex_data);
            end
            in_taken = in_valid === 1'b1 && in_ready === 1'b1;
            refill_taken = refill_valid === 1'b1 && refill_ready === 1'b1;
            note_ingest(in_taken || refill_taken, in_ready !== 1'b1 || refill_taken);
            if (refill_taken) begin
                model.accept(refill_lane_valid, refill_record, 1'b1);
                total_refilled += lane_count(refill_lane_valid);
                last_progress = longint'(core_cycle);
            end
            if (in_taken) begin
                model.accept(in_lane_valid, in_record, 1'b0);
                total_records += lane_count(in_lane_valid);
                last_progress = longint'(core_cycle);
            end
            model.refill_ready_check(refill_ready);

            if (measuring) begin
                measured_cycles++;
                if (in_taken) begin
                    measured_records += lane_count(in_lane_valid);
                end
                if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
                    measured_samples += lane_count(smp_lane_valid);
                end
                if (in_ready !== 1'b1) begin
                    measured_ready_low++;
                end
            end
            model.end_cycle(in_valid === 1'b1 && in_ready === 1'b0, 1'b1);
        end else begin
            model.end_cycle(1'b0, 1'b0);
            smp_ready_run = 0;
            idle_cycles.delete();
            idle_reasons.delete();
            ingest_clock_at.delete();
            last_progress = longint'(core_cycle);
        end
        note_holds();
        core_cycle <= core_cycle + 1;
    end

    // AXI slave protocol
    int           axi_writes_addressed = 0;
    int           axi_writes_data = 0;
    int           axi_writes_answered = 0;
    int           axi_reads_addressed = 0;
    int           axi_reads_answered = 0;
    logic         held_bvalid = 1'b0;
    logic [1:0]   held_bresp = '0;
    logic         held_rvalid = 1'b0;
    logic [31:0]  held_rdata = '0;
    logic [1:0]   held_rresp = '0;

    always @(posedge clk_axi) begin
        if (!rst_axi_n) begin
            axi_low_edges++;
            axi_high_edges = 0;
            if (axi_low_edges == 3) begin
                axi_reset_reached = 1'b1;
                model.reset_axi_registers();
            end
        end else begin
            axi_low_edges = 0;
            if (axi_high_edges < 1000000) begin
                axi_high_edges++;
            end
        end
        axi_must_be_low = (!rst_axi_n && axi_low_edges >= 4) || (rst_axi_n && axi_reset_reached && axi_high_edges <= 3);
        axi_live = rst_axi_n && axi_reset_reached && axi_high_edges >= 4;

        if (axi_must_be_low) begin
            if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_bvalid !== 1'b0 || axi_arready !== 1'b0
                    || axi_rvalid !== 1'b0) begin
                fail("axi in reset: a ready or valid is not low");
            end
        end

        if (!axi_live) begin
            axi_writes_addressed = 0;
            axi_writes_data = 0;
            axi_writes_answered = 0;
            axi_reads_addressed = 0;
            axi_reads_answered = 0;
            held_bvalid = 1'b0;
            held_rvalid = 1'b0;
        end else begin
            if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
                fail("unknown control output of the AXI slave");
            end
            if (held_bvalid && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp)) begin
                fail("axi: write response changed or dropped before bready");
            end
            if (held_rvalid && (axi_rvalid !== 1'b1 || axi_rdata !== held_rdata || axi_rresp !== held_rresp)) begin
                fail("axi: read data changed or dropped before rready");
            end
            if (axi_bvalid === 1'b1) begin
                if (axi_bresp !== RESP_OKAY && axi_bresp !== RESP_SLVERR) begin
                    fail($sformatf("axi: bresp %b", axi_bresp));
                end
                if (axi_writes_answered >= axi_writes_addressed || axi_writes_answered >= axi_writes_data) begin
                    fail("axi: write response with no write accepted");
                end
            end
            if (axi_rvalid === 1'b1) begin
                if (axi_rresp !== RESP_OKAY && axi_rresp !== RESP_SLVERR) begin
                    fail($sformatf("axi: rresp %b", axi_rresp));
                end
                if ($isunknown(axi_rdata)) begin
                    fail("axi: unknown read data");
                end
                if (axi_reads_answered >= axi_reads_addressed) begin
                    fail("axi: read data with no read accepted");
                end
            end
            if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
                axi_writes_addressed++;
                if ({axi_awaddr[11:2], 2'b00} == REG_WATER_MARKS) begin
                    model.water_marks_pending = 1'b1;
                end
            end
            if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
                axi_writes_data++;
            end
            if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
                axi_writes_answered++;
            end
            if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
                axi_reads_addressed++;
            end
            if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
                axi_reads_answered++;
            end
            held_bvalid = axi_bvalid === 1'b1 && axi_bready !== 1'b1;
            held_bresp = axi_bresp;
            held_rvalid = axi_rvalid === 1'b1 && axi_rready !== 1'b1;
            held_rdata = axi_rdata;
            held_rresp = axi_rresp;
        end
    end

    // Sensor domain edges
    always @(posedge clk_sensor) begin
        if (!rst_sensor_n) begin
            sensor_high_edges = 0;
            model.throttle_state = 1'b0;
        end else if (sensor_high_edges < 1000000) begin
            sensor_high_edges++;
        end
        sensor_live = rst_sensor_n && sensor_high_edges >= 4;
    end

    // Wait a number of core cycles
    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // Core cycles that cover a time, rounded up
    function automatic int core_cycles_in(real time_ns);
        return int'($ceil(time_ns / period_ns - 1.0e-6));
    endfunction

    // Wait a number of sensor periods, counted in core cycles
    task automatic wait_sensor(int periods);
        wait_core(core_cycles_in(real'(periods) * sensor_period_ns));
    endtask

    // Minimum reset length in cycles of the reset's own clock: 8 own edges
    // (3 synchronizer, 2 clock-gate, 1 reset and 2 of margin), and for a reset
    // that the sensor domain must see, 3 sensor edges and 2 ns of crossing
    function automatic int reset_cycles(real own_ns, real seen_ns);
        real hold_ns;
        hold_ns = 8.0 * own_ns;
        if (seen_ns > 0.0) begin
            hold_ns += 3.0 * seen_ns + 2.0;
        end
        return int'($ceil(hold_ns / own_ns - 1.0e-6));
    endfunction

    // An access taken after the core left reset sees it running
    function automatic domain_state_t access_state(domain_state_t entry_state, longint first_cycle);
        if (core_domain_state() == entry_state) begin
            return entry_state;
        end
        if (core_live && first_cycle >= core_live_since) begin
            return DOMAIN_RUNNING;
        end
        return DOMAIN_CHANGING;
    endfunction

    // Write a register and check the answer against the model
    task automatic do_reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        domain_state_t entry_state;
        logic [1:0] response;
        longint first_cycle;
        longint last_cycle;
        bit aborted;
        entry_state = core_domain_state();
        axi.write(address, data, strobe, response, first_cycle, last_cycle, aborted);
        if (!aborted) begin
            model.axi_write(address, data, strobe, response, access_state(entry_state, first_cycle), first_cycle);
        end
    endtask

    // Read a register and check it against the model
    task automatic do_reg_read(input logic [11:0] address, output logic [31:0] data);
        domain_state_t entry_state;
        logic [1:0] response;
        longint first_cycle;
        longint last_cycle;
        bit aborted;
        entry_state = core_domain_state();
        axi.read(address, data, response, first_cycle, last_cycle, aborted);
        if (!aborted) begin
            model.axi_read(address, data, response, access_state(entry_state, first_cycle), first_cycle);
        end
    endtask

    task automatic do_reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] data;
        do_reg_read(address, data);
        if ((data & mask) !== (expected & mask)) begin
            fail($sformatf("axi: %h read %h, expected %h under mask %h", address, data, expected, mask));
        end
    endtask

    // Read every counter, exact while the block is quiet
    task automatic do_read_counters();
        logic [31:0] data;
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            do_reg_read(counter_address(index), data);
        end
    endtask

    function automatic bit traffic_idle();
        return !resolve.busy() && model.idle() && !texture_unit.busy() && spill_store.records_held() == 0;
    endfunction

    function automatic string traffic_state();
        return $sformatf("resolve busy %0d credits %0d, queued %0d, spilled %0d, at texture unit %0d, tiles waiting %0d",
            resolve.busy(), resolve.credits_held(), model.records_queued(), model.records_spilled(),
            model.records_at_texture_unit(), model.tile_queue.size());
    endfunction

    // Check that an empty block holds no page, from refill_ready under a
    // high-water mark of 127, which only a lane with every page free exceeds
    task automatic do_expect_pages_free(input string phase);
        logic [31:0] marks;
        longint start;
        marks = model.water_marks;
        do_reg_write(REG_WATER_MARKS, {8'd0, 8'd127, 8'd0, marks[7:0]});
        start = longint'(core_cycle);
        while (refill_ready !== 1'b1 && longint'(core_cycle) - start < 40) begin
            wait_core(1);
        end
        if (refill_ready !== 1'b1) begin
            fail($sformatf("%s: refill_ready stayed low with the block empty and HIGH_WATER 127, so a page is still held", phase));
        end
        do_reg_write(REG_WATER_MARKS, marks);
    endtask

    // Stop new tiles, let every partner run freely and wait until all is returned
    task automatic do_finish_traffic(input string phase);
        longint start;
        logic [31:0] status;
        resolve.source.auto_tiles = 1'b0;
        texture_unit.ready_policy = READY_ALWAYS;
        texture_unit.hold_results = 1'b0;
        tile_consumer.ready_policy = READY_ALWAYS;
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.hold_refill = 1'b0;
        start = longint'(core_cycle);
        while (!traffic_idle()) begin
            wait_core(16);
            if (longint'(core_cycle) - start > 40000) begin
                fail($sformatf("%s: traffic never finished: %s", phase, traffic_state()));
                return;
            end
        end
        wait_core(24);
        if (resolve.credits_held() != NUM_SLOTS) begin
            fail($sformatf("%s: resolve holds %0d credits after all tiles left", phase, resolve.credits_held()));
        end
        do_reg_read(REG_STATUS, status);
        if (status[13:8] != 0 || status[STATUS_SPILLING]) begin
            fail($sformatf("%s: STATUS %h with the block empty", phase, status));
        end
        do_expect_pages_free(phase);
        do_read_counters();
        $display("%s: finished at cycle %0d, %0d records in, %0d samples out, %0d spilled, %0d tiles",
            phase, core_cycle, total_records, total_samples, total_spilled, tile_consumer.tiles_taken);
    endtask

    // Directed pixels come from slots taken one at a time
    int directed_slot = -1;
    int directed_quad = QUADS_PER_TILE;
    logic [15:0] filler_texture = 16'h00F0;

    task automatic claim_quad(output int slot, output int quad);
        if (directed_quad == QUADS_PER_TILE) begin
            release_directed_slot();
            while (resolve.credits_held() == 0) begin
                wait_core(4);
            end
            directed_slot = resolve.source.take_credit();
            directed_quad = 0;
        end
        slot = directed_slot;
        quad = directed_quad;
        directed_quad++;
    endtask

    // Send what is left of the directed slot so that its tile completes
    function automatic void release_directed_slot();
        if (directed_slot >= 0) begin
            resolve.source.queue_rest(directed_slot, filler_texture);
        end
        directed_slot = -1;
        directed_quad = QUADS_PER_TILE;
    endfunction

    // Wait until the block holds no queued record and resolve has sent all
    task automatic wait_quiet(int extra);
        longint start;
        start = longint'(core_cycle);
        while (resolve.busy() || model.records_queued() != 0) begin
            wait_core(1);
            if (longint'(core_cycle) - start > 20000) begin
                fail($sformatf("records never left: %s", traffic_state()));
                return;
            end
        end
        wait_core(extra);
    endtask

    // Sensor codes reach the core, then the throttle follows them
    task automatic do_settle_codes(bit expect_valid);
        logic [31:0] codes;
        int tries;

        // A code above the limit throttles in the cycle it arrives, which can
        // come before the read that sees it, so allow the throttle meanwhile
        if (expect_valid && int'(sensor_temperature()) > int'(model.temp_limit[9:0])) begin
            model.throttle_possible = 1'b1;
        end
        for (tries = 0; tries < 300; tries++) begin
            do_reg_read(REG_SENSOR_CODES, codes);
            if (expect_valid ? (codes[31] === 1'b1 && codes[9:0] == sensor_temperature()
                                && codes[17:10] == sensor_stimulus_pkg::volt_code)
                             : codes[31] === 1'b0) begin
                break;
            end
            wait_core(20);
        end
        if (tries == 300) begin
            fail($sformatf("SENSOR_CODES stayed %h, expected valid %0d with temperature %0d", codes, expect_valid, sensor_temperature()));
        end
        wait_core(12);
        model.throttle_required = model.throttle_after(expect_valid, sensor_temperature());
        model.throttle_state = model.throttle_required;
        model.throttle_possible = model.throttle_required;
        do_reg_expect(REG_STATUS, {28'd0, expect_valid, 2'b00, model.throttle_required}, 32'h0000_0009);
    endtask

    // The sensor adds its trim to the temperature code
    function automatic logic [9:0] sensor_temperature();
        return sensor_stimulus_pkg::temp_code + {4'd0, model.sensor_control[6:1]};
    endfunction

    // Set the temperature code that the sensor reports, trim included
    task automatic do_set_temperature(int temperature);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        sensor_stimulus_pkg::temp_code = 10'(temperature) - {4'd0, model.sensor_control[6:1]};
        do_settle_codes(1'b1);
        $display("throttle: temperature %0d, limit %0d, release %0d, throttled %0d", temperature,
            model.temp_limit[9:0], model.temp_limit[25:16], model.throttle_required);
    endtask

    task automatic do_set_temp_limit(int limit);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        do_reg_write(REG_TEMP_LIMIT, 32'(limit), 4'b0011);
        do_settle_codes(1'b1);
        $display("throttle: temperature %0d, limit %0d, release %0d, throttled %0d", sensor_temperature(), limit,
            model.temp_limit[25:16], model.throttle_required);
    endtask

    // Write the sensor control word and wait for the sensor domain to take it
    task automatic do_sensor_control(logic [6:0] word);
        logic [31:0] data;
        int tries;
        do_reg_write(REG_SENSOR_CONTROL, {25'd0, word});
        for (tries = 0; tries < 200; tries++) begin
            do_reg_read(REG_SENSOR_CONTROL, data);
            if (!data[31]) begin
                break;
            end
        end
        if (tries == 200) begin
            fail("SENSOR_CONTROL stayed busy");
        end
    endtask

    // Hold one reset low for a number of its own clock edges
    task automatic pulse_reset(input string domain, input int edges);
        case (domain)
            "core": begin
                rst_core_n = 1'b0;
                repeat (edges) @(posedge clk_core);
                #(period_ns * 0.3);
                rst_core_n = 1'b1;
            end
            "axi": begin
                rst_axi_n = 1'b0;
                repeat (edges) @(posedge clk_axi);
                #(period_ns * 0.3);
                rst_axi_n = 1'b1;
            end
            default: begin
                rst_sensor_n = 1'b0;
                repeat (edges) @(posedge clk_sensor);
                #(sensor_period_ns * 0.23);
                rst_sensor_n = 1'b1;
            end
        endcase
    endtask

    // Power up with every reset held from time zero
    task automatic power_up(int core_edges, int axi_edges, int sensor_edges);
        fork
            begin
                repeat (core_edges) @(posedge clk_core);
                #(period_ns * 0.3);
                rst_core_n = 1'b1;
            end
            begin
                repeat (axi_edges) @(posedge clk_axi);
                #(period_ns * 0.3);
                rst_axi_n = 1'b1;
            end
            begin
                repeat (sensor_edges) @(posedge clk_sensor);
                #(sensor_period_ns * 0.23);
                rst_sensor_n = 1'b1;
            end
        join
        while (!core_live || !axi_live || !sensor_live) begin
            @(posedge clk_core);
        end
    endtask

    // Reset values of every register
    task automatic do_check_reset_values(bit core_registers);
        do_reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        do_reg_expect(REG_WATER_MARKS, 32'h0020_0010, 32'hFFFF_FFFF);
        do_reg_expect(REG_AGE_LIMIT, 32'd256, 32'hFFFF_FFFF);
        do_reg_expect(REG_TEMP_LIMIT, 32'h03FF_03FF, 32'hFFFF_FFFF);
        do_reg_expect(REG_WEIGHTS_LO, 32'd0, 32'hFFFF_FFFF);
        do_reg_expect(REG_WEIGHTS_HI, 32'd0, 32'hFFFF_FFFF);
        do_reg_expect(REG_SENSOR_CONTROL, 32'd0, 32'h7FFF_FFFF);
        if (core_registers) begin
            do_reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFB);
            for (int index = 0; index < NUM_COUNTERS; index++) begin
                do_reg_expect(counter_address(index), 32'd0, 32'hFFFF_FFFF);
            end
        end
    endtask

    // Register and sensor commands run one at a time in a single process, so
    // that each call site stays small when the simulator inlines tasks
    typedef enum int {
        COMMAND_READ,
        COMMAND_WRITE,
        COMMAND_EXPECT,
        COMMAND_COUNTERS,
        COMMAND_RESET_VALUES,
        COMMAND_SETTLE,
        COMMAND_SENSOR_CONTROL,
        COMMAND_TEMPERATURE,
        COMMAND_TEMP_LIMIT,
        COMMAND_FINISH
    } command_t;

    bit          command_busy = 1'b0;
    bit          command_start = 1'b0;
    command_t    command_kind = COMMAND_READ;
    logic [11:0] command_address = '0;
    logic [31:0] command_data = '0;
    logic [31:0] command_mask = '0;
    logic [3:0]  command_strobe = '0;
    string       command_text = "";

    task automatic run_command(input command_t kind, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] mask, input logic [3:0] strobe, input string text,
                               output logic [31:0] result);
        wait (!command_busy);
        command_busy = 1'b1;
        command_kind = kind;
        command_address = address;
        command_data = data;
        command_mask = mask;
        command_strobe = strobe;
        command_text = text;
        command_start = 1'b1;
        wait (!command_start);
        result = command_data;
        command_busy = 1'b0;
    endtask

    initial begin
        forever begin
            wait (command_start);
            case (command_kind)
                COMMAND_READ:           do_reg_read(command_address, command_data);
                COMMAND_WRITE:          do_reg_write(command_address, command_data, command_strobe);
                COMMAND_EXPECT:         do_reg_expect(command_address, command_data, command_mask);
                COMMAND_COUNTERS:       do_read_counters();
                COMMAND_RESET_VALUES:   do_check_reset_values(command_data[0]);
                COMMAND_SETTLE:         do_settle_codes(command_data[0]);
                COMMAND_SENSOR_CONTROL: do_sensor_control(command_data[6:0]);
                COMMAND_TEMPERATURE:    do_set_temperature(int'(command_data));
                COMMAND_TEMP_LIMIT:     do_set_temp_limit(int'(command_data));
                default:                do_finish_traffic(command_text);
            endcase
            command_start = 1'b0;
        end
    end

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        run_command(COMMAND_READ, address, '0, '0, '0, "", data);
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        logic [31:0] result;
        run_command(COMMAND_WRITE, address, data, '0, strobe, "", result);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] result;
        run_command(COMMAND_EXPECT, address, expected, mask, '0, "", result);
    endtask

    task automatic read_counters();
        logic [31:0] result;
        run_command(COMMAND_COUNTERS, '0, '0, '0, '0, "", result);
    endtask

    task automatic check_reset_values(bit core_registers);
        logic [31:0] result;
        run_command(COMMAND_RESET_VALUES, '0, 32'(core_registers), '0, '0, "", result);
    endtask

    task automatic settle_codes(bit expect_valid);
        logic [31:0] result;
        run_command(COMMAND_SETTLE, '0, 32'(expect_valid), '0, '0, "", result);
    endtask

    task automatic sensor_control(logic [6:0] word);
        logic [31:0] result;
        run_command(COMMAND_SENSOR_CONTROL, '0, 32'(word), '0, '0, "", result);
    endtask

    task automatic set_temperature(int temperature);
        logic [31:0] result;
        run_command(COMMAND_TEMPERATURE, '0, 32'(temperature), '0, '0, "", result);
    endtask

    task automatic set_temp_limit(int limit);
        logic [31:0] result;
        run_command(COMMAND_TEMP_LIMIT, '0, 32'(limit), '0, '0, "", result);
    endtask

    task automatic finish_traffic(input string phase);
        logic [31:0] result;
        run_command(COMMAND_FINISH, '0, '0, '0, '0, phase, result);
    endtask

    // Sustained traffic at four a cycle, measured over a steady window
    task automatic test_workload();
        real ingest_rate;
        real drain_rate;
        enter_phase("workload: resolve sends 64-pixel tiles quad by quad, three textures a tile");
        resolve.source.auto_tiles = 1'b1;
        resolve.source.textures_per_tile = 3;
        resolve.source.texture_pool = 6;
        resolve.source.texture_drift_tiles = 2;
        texture_unit.latency_min = 12;
        texture_unit.latency_max = 24;
        wait_core(600);
        $display("workload: warm, measuring from cycle %0d", core_cycle);
        measuring = 1'b1;
        fork
            wait_core(2400);
            begin
                logic [31:0] data;
                for (int index = 0; index < NUM_COUNTERS; index++) begin
                    wait_core(150);
                    reg_read(counter_address(index), data);
                end
            end
        join
        measuring = 1'b0;
        ingest_rate = real'(measured_records) / real'(measured_cycles);
        drain_rate = real'(measured_samples) / real'(measured_cycles);
        $display("workload: %0d cycles, %0d records in, %0d samples out, in_ready low %0d cycles",
            measured_cycles, measured_records, measured_samples, measured_ready_low);
        $display("FIGURE ingest_records_per_cycle %.3f", ingest_rate);
        $display("FIGURE drain_samples_per_cycle %.3f", drain_rate);
        if (measured_ready_low != 0) begin
            fail($sformatf("workload: in_ready low in %0d steady cycles", measured_ready_low));
        end
        if (ingest_rate < 3.98 || drain_rate < 3.98) begin
            fail($sformatf("workload: %.3f records and %.3f samples a cycle, below 3.98", ingest_rate, drain_rate));
        end
        if (total_spilled != 0) begin
            fail("workload: records spilled in the steady workload");
        end
        finish_traffic("workload");
    endtask

    // Uncontended latency from in_* to smp_*
    task automatic test_latency();
        logic [3:0] masks [12] = '{4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011,
                                   4'b1100, 4'b0101, 4'b1010, 4'b0111, 4'b1110, 4'b1111};
        int worst;
        worst = 0;
        enter_phase("latency: single beats into an empty block");
        for (int trial = 0; trial < 12; trial++) begin
            int slot;
            int quad;
            longint sent;
            wait_quiet(12 + trial % 3);
            claim_quad(slot, quad);
            sent = total_samples;
            resolve.source.queue_quad(slot, quad, 16'h0200 + 16'(trial % 5), masks[trial]);
            while (total_samples < sent + lane_count(masks[trial])) begin
                wait_core(1);
            end
            if (model.latency_max > worst) begin
                worst = model.latency_max;
            end
            if (model.latency_min != LATENCY_CYCLES || model.latency_max != LATENCY_CYCLES) begin
                fail($sformatf("latency: lanes %b took %0d to %0d cycles, expected %0d",
                    masks[trial], model.latency_min, model.latency_max, LATENCY_CYCLES));
            end
            model.latency_min = 1 << 30;
            model.latency_max = 0;
        end
        release_directed_slot();
        $display("FIGURE latency_cycles %0d", worst);
        finish_traffic("latency");
    endtask

    // Backpressure and gaps on every port
    task automatic test_backpressure();
        logic [31:0] data;
        enter_phase("backpressure: random lanes, quad order and gaps, readies random");
        reg_write(REG_WATER_MARKS, 32'h006E_0064);
        resolve.source.auto_tiles = 1'b1;
        resolve.source.random_lanes = 1'b1;
        resolve.source.random_quad_order = 1'b1;
        resolve.source.pixel_texture_percent = 20;
        resolve.source.empty_beat_percent = 3;
        resolve.source.gap_percent = 20;
        resolve.source.textures_per_tile = 4;
        resolve.source.texture_pool = 10;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 50;
        texture_unit.gap_percent = 30;
        texture_unit.latency_min = 2;
        texture_unit.latency_max = 30;
        tile_consumer.ready_policy = READY_TOGGLE;
        spill_store.ready_policy = READY_RANDOM;
        spill_store.ready_percent = 40;
        spill_store.gap_percent = 30;
        spill_store.residency = 10;
        wait_core(2000);
        $display("backpressure: readies toggling, %0d records in, %0d spilled", total_records, total_spilled);
        texture_unit.ready_policy = READY_TOGGLE;
        tile_consumer.ready_policy = READY_RANDOM;
        tile_consumer.ready_percent = 30;
        spill_store.ready_policy = READY_TOGGLE;
        wait_core(1500);
        $display("backpressure: readies held low, %0d records in, %0d spilled", total_records, total_spilled);
        texture_unit.ready_policy = READY_HELD_LOW;
        wait_core(300);
        texture_unit.ready_policy = READY_ALWAYS;
        tile_consumer.ready_policy = READY_HELD_LOW;
        wait_core(400);
        tile_consumer.ready_policy = READY_ALWAYS;
        spill_store.ready_policy = READY_HELD_LOW;
        texture_unit.ready_policy = READY_RANDOM;
        wait_core(400);
        spill_store.ready_policy = READY_RANDOM;
        reg_read(REG_STATUS, data);
        wait_core(800);
        finish_traffic("backpressure");
        reg_write(REG_WATER_MARKS, 32'h0020_0010);
        if (total_spilled == 0) begin
            fail("backpressure: no record was spilled");
        end

        // Four tiles finish in one result beat, one in each lane, and must
        // leave in ascending slot order whatever lane finished them
        enter_phase("backpressure: four tiles completing in one cycle");
        resolve.source.random_lanes = 1'b0;
        resolve.source.random_quad_order = 1'b0;
        resolve.source.pixel_texture_percent = 0;
        resolve.source.empty_beat_percent = 0;
        begin
            int slots [4];
            int owner [4];
            logic [255:0] records;
            for (int index = 0; index < 4; index++) begin
                slots[index] = resolve.source.take_credit();
            end
            owner = '{slots[3], slots[1], slots[0], slots[2]};
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                resolve.source.reserve_pixel(owner[lane], 15, lane);
            end
            for (int index = 0; index < 4; index++) begin
                resolve.source.queue_rest(slots[index], 16'h0D00 + 16'(index));
            end
            wait_quiet(80);
            records = '0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                records[64 * lane +: 64] = resolve.source.make_record(16'h0D10, owner[lane], 15);
            end
            resolve.source.queue_beat(4'b1111, records);
        end
        finish_traffic("backpressure, tiles together");
        test_tile_credit();
    endtask

    // Tile ends, for the slot credit cases
    bit          tile_watch = 1'b0;
    logic [15:0] tile_waits = '0;
    int          tile_wait_cases [QUADS_PER_TILE];
    int          tile_toggle_cases = 0;
    int          tile_credits_seen = 0;
    logic        tile_ready_before = 1'b0;

    // Note the quads of each tile offered with tile_ready low, and whether
    // the last beat has tile_ready low in the cycle before it
    always @(posedge clk_core) begin
        if (tile_watch && core_live) begin
            if (in_credit_valid === 1'b1) begin
                tile_credits_seen++;
            end
            if (tile_valid === 1'b1 && tile_ready !== 1'b1) begin
                tile_waits[tile_quad] = 1'b1;
            end
            if (tile_valid === 1'b1 && tile_ready === 1'b1 && tile_quad === 4'd15) begin
                for (int quad = 0; quad < QUADS_PER_TILE; quad++) begin
                    tile_wait_cases[quad] += int'(tile_waits[quad]);
                end
                if (tile_ready_before !== 1'b1 && tile_consumer.ready_policy == READY_TOGGLE) begin
                    tile_toggle_cases++;
                end
                tile_waits = '0;
            end
        end
        tile_ready_before = tile_ready;
    end

    // Send whole tiles of one texture each and wait until they have left
    task automatic send_tiles(int tiles, logic [15:0] texture);
        int taken;
        longint start;
        taken = tile_consumer.tiles_taken;
        for (int tile = 0; tile < tiles; tile++) begin
            resolve.source.queue_rest(resolve.source.take_credit(), texture + 16'(tile));
        end
        start = longint'(core_cycle);
        while (tile_consumer.tiles_taken < taken + tiles && longint'(core_cycle) - start < 2000) begin
            wait_core(1);
        end
        if (tile_consumer.tiles_taken < taken + tiles) begin
            fail($sformatf("tile credit: %0d of %0d tiles left", tile_consumer.tiles_taken - taken, tiles));
        end
        wait_core(4);
    endtask

    // Slot credits after tiles whose last beats wait for tile_ready. The
    // model checks in_credit_* in every cycle, so a credit one cycle early or
    // late fails at once.
    task automatic test_tile_credit();
        enter_phase("backpressure: tile_ready low in one of the last four beats of a tile");
        tile_watch = 1'b1;
        tile_credits_seen = 0;
        for (int quad = QUADS_PER_TILE - 4; quad < QUADS_PER_TILE; quad++) begin
            for (int cycles = 1; cycles <= 2; cycles++) begin
                tile_consumer.drop_quad = quad;
                tile_consumer.drop_cycles = cycles;
                send_tiles(1, 16'h0E60 + 16'(quad));
            end
        end
        tile_consumer.drop_quad = -1;

        enter_phase("backpressure: tile_ready toggling over tiles back to back");
        tile_consumer.ready_policy = READY_TOGGLE;
        send_tiles(3, 16'h0E70);
        send_tiles(4, 16'h0E78);
        tile_consumer.ready_policy = READY_ALWAYS;
        tile_watch = 1'b0;

        $display("tile credit: last beats offered with tile_ready low, quads 12 to 15: %0d %0d %0d %0d, toggling %0d, %0d credits",
            tile_wait_cases[12], tile_wait_cases[13], tile_wait_cases[14], tile_wait_cases[15], tile_toggle_cases,
            tile_credits_seen);
        for (int quad = QUADS_PER_TILE - 4; quad < QUADS_PER_TILE; quad++) begin
            if (tile_wait_cases[quad] == 0) begin
                fail($sformatf("tile credit: no tile whose quad %0d waited for tile_ready", quad));
            end
        end
        if (tile_toggle_cases == 0) begin
            fail("tile credit: no last beat with tile_ready toggling");
        end
        if (tile_credits_seen != 15) begin
            fail($sformatf("tile credit: %0d credits for 15 tiles", tile_credits_seen));
        end
        finish_traffic("backpressure, tile credits");
    endtask

    // Review case S1. A lone beat of a texture leaves at edge t+8, which
    // empties its bucket, so the bucket is marked closing in the cycle after
    // that edge. A beat accepted at t+8 is compared in A1 in that same cycle,
    // and the beats at t+9 and t+10 in the two cycles after it. Offsets 7 and
    // 9 move the first compare a cycle either side.
    task automatic test_close_race();
        logic [3:0] masks [10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0110,
                                   4'b1110, 4'b1111, 4'b0010, 4'b1001};
        enter_phase("buckets: texture compared in A1 as its bucket is marked closing (S1)");
        for (int pattern = 0; pattern < 10; pattern++) begin
            for (int offset = 7; offset <= 9; offset++) begin
                logic [15:0] texture;
                logic [15:0] other;
                logic [3:0] mask;
                logic [255:0] records;
                bit mixed;
                string beside;
                int slots [4];
                int quads [4];
                int textures [int];
                longint sent;
                texture = 16'h4600 + 16'(16 * pattern + offset);
                other = texture + 16'h0100;
                mask = masks[pattern];
                mixed = pattern >= 8;
                beside = ",";
                if (mixed) begin
                    beside = " beside another texture,";
                end

                // Claim the four quads in one slot before sending, because taking a
                // new slot sends the rest of the old one
                if (directed_quad > QUADS_PER_TILE - 4) begin
                    release_directed_slot();
                end
                for (int beat = 0; beat < 4; beat++) begin
                    claim_quad(slots[beat], quads[beat]);
                end
                wait_quiet(10);
                race_texture = texture;
                race_cycle = -1;
                sent = total_samples;
                resolve.source.queue_quad(slots[0], quads[0], texture, mask);
                resolve.source.queue_idle(offset - 1);
                for (int beat = 1; beat < 4; beat++) begin
                    records = '0;
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        records[64 * lane +: 64] = resolve.source.make_record(mask[lane] ? texture : other, slots[beat], quads[beat]);
                    end
                    resolve.source.queue_beat(mixed ? 4'b1111 : mask, records);
                end

                // Hold the burst at smp_* once the lone beat has left
                while (total_samples < sent + lane_count(mask)) begin
                    wait_core(1);
                end
                texture_unit.ready_policy = READY_HELD_LOW;
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(20);
                textures.delete();
                foreach (model.order[list]) begin
                    if (model.order[list].size() != 0) begin
                        textures[list / NUM_LANES] = 1;
                    end
                end
                reg_expect(REG_STATUS, 32'(textures.size()) << 8, 32'h0000_3F00);
                texture_unit.ready_policy = READY_ALWAYS;
                wait_quiet(4);

                // Report the alignment that the RTL probe saw
                if (probe_buckets == 0) begin
                    $display("buckets: S1 lanes %b%s offset %0d, alignment not traced in this build", mask, beside, offset);
                end else if (race_cycle >= 0) begin
                    $display("buckets: S1 lanes %b%s offset %0d, bucket %0d marked closing in cycle %0d with texture %h in A1, then in A1 again in cycles %0d and %0d",
                        mask, beside, offset, race_bucket, race_cycle, texture,
                        race_cycle + 1, race_cycle + 2);
                end else if (offset == 8) begin
                    fail($sformatf("buckets: S1 lanes %b offset 8 did not meet the closing mark in A1", mask));
                end
            end
        end
        race_texture = '0;
    endtask

    // Closing key. The sample of a lone beat of texture K waits at smp_* with
    // smp_ready low while other textures fill the drain pipeline behind it.
    // smp_ready is then raised for one cycle, and K is sent so that it is
    // accepted in the edge at which the sample leaves. K's bucket is marked
    // closing in the next cycle while K is compared, which keeps it open. The
    // beat after carries in each lane K with one bit cleared, each of which must
    // get a bucket of its own. Were one to match the closing key, it would join
    // K's bucket, which the stalled drain picks only once both are visible, and
    // leave in a batch of K. One-beat textures held ahead of K, one more in
    // each trial, move K through the buckets.
    task automatic test_close_key();
        logic [15:0] key;
        int slot;
        int quad;
        int buckets_seen;
        key = 16'hFFFF;
        enter_phase("buckets: a texture one bit off the closing key, in every bucket");
        release_directed_slot();
        wait_quiet(10);
        key_texture = key;
        key_watch = 1'b1;
        for (int trial = 0; trial < MIN_BUCKETS; trial++) begin
            for (int round = 0; round < 5; round++) begin
                logic [255:0] records;

                // Hold the textures ahead of K, then the lone beat, with smp_ready low
                wait_quiet(10);
                texture_unit.ready_policy = READY_HELD_LOW;
                for (int index = 0; index < trial; index++) begin
                    claim_quad(slot, quad);
                    resolve.source.queue_quad(slot, quad, 16'h2B00 + 16'(index), 4'b1111);
                end
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, key, 4'b1111);
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(12);

                // Let samples go one at a time until the lone sample waits at the port
                for (int step = 0; step <= trial && !(smp_valid === 1'b1 && smp_texture === key); step++) begin
                    @(negedge clk_core);
                    texture_unit.ready_policy = READY_ALWAYS;
                    @(negedge clk_core);
                    texture_unit.ready_policy = READY_HELD_LOW;
                    wait_core(4);
                end

                // Fill the pipeline behind it
                for (int beat = 0; beat < 7; beat++) begin
                    claim_quad(slot, quad);
                    resolve.source.queue_quad(slot, quad, 16'h2A01 + 16'(beat % 3), 4'b1111);
                end
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(12);
                if (smp_valid !== 1'b1 || smp_texture !== key) begin
                    fail($sformatf("buckets: the sample of texture %h is not waiting at smp_* (trial %0d)", key, trial));
                end

                // Let the sample go in the edge that accepts K, then the near textures
                @(negedge clk_core);
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, key, 4'b1111);
                claim_quad(slot, quad);
                records = '0;
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    logic [15:0] near;
                    near = round < 4 ? key & ~(16'h0001 << (4 * round + lane)) : 16'h0000;
                    records[64 * lane +: 64] = resolve.source.make_record(near, slot, quad);
                end
                resolve.source.queue_beat(4'b1111, records);
                texture_unit.ready_policy = READY_ALWAYS;
                @(negedge clk_core);
                texture_unit.ready_policy = READY_HELD_LOW;
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(16);
                texture_unit.ready_policy = READY_ALWAYS;
            end
        end
        wait_quiet(10);
        key_watch = 1'b0;
        if (probe_buckets == 0) begin
            $display("buckets: closing key trials done, buckets not traced in this build");
        end else begin
            string missing;
            missing = "";
            buckets_seen = 0;
            for (int bucket = 0; bucket < MIN_BUCKETS; bucket++) begin
                buckets_seen += int'(probe_key_closed[bucket]);
                if (!probe_key_closed[bucket]) begin
                    missing = {missing, $sformatf(" %0d", bucket)};
                end
            end
            if (missing != "") begin
                missing = {", not in", missing};
            end
            $display("buckets: the closing key met in A1 in %0d of %0d buckets%s", buckets_seen, MIN_BUCKETS, missing);
        end
    endtask

    // Buckets: all in use, drained while hit, one beat each, long lists
    task automatic test_buckets();
        logic [31:0] status;
        int stalled;
        int buckets;
        int textures [int];
        int slot;
        int quad;
        longint start;

        // Stream eight textures in turn, one quad a cycle, so that the drain reads each
        // page as it fills. Two pauses back every bucket up past one batch, the first
        // while each texture still has the bucket it took after power-up.
        enter_phase("buckets: eight textures streamed in turn, one quad a cycle");
        for (int index = 0; index < 240; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, 16'h0E00 + 16'(index % 8), 4'b1111);
            if (index == 7 || index == 167) begin
                while (resolve.busy()) begin
                    wait_core(1);
                end
                texture_unit.ready_policy = READY_HELD_LOW;
            end else if (index == 87 || index == 231) begin
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(20);
                texture_unit.ready_policy = READY_ALWAYS;
            end
        end
        release_directed_slot();
        wait_quiet(20);

        enter_phase("buckets: five textures held with smp_ready low");
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int index = 0; index < 8; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, 16'h0F00 + 16'(index % 5), 4'b1111);
        end
        wait_core(40);
        reg_expect(REG_STATUS, 32'h0000_0500, 32'h0000_3F00);
        texture_unit.ready_policy = READY_ALWAYS;
        wait_quiet(20);
        reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_3F00);

        // Allocate up to four buckets in one cycle
        enter_phase("buckets: a new texture in every lane of one beat");
        for (int round = 0; round < 6; round++) begin
            logic [255:0] records;
            logic [3:0] mask;
            mask = round < 3 ? 4'b1111 : 4'(4'b1000 | (4'b0111 >> (round - 3)));
            claim_quad(slot, quad);
            records = '0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                records[64 * lane +: 64] = resolve.source.make_record(16'h0780 + 16'(4 * round + lane), slot, quad);
            end
            resolve.source.queue_beat(mask, records);
            claim_quad(slot, quad);
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                records[64 * lane +: 64] = resolve.source.make_record(lane == 3 ? 16'h07C0 + 16'(round)
                    : 16'h0780 + 16'(4 * round), slot, quad);
            end
            resolve.source.queue_beat(4'b1111, records);
            wait_quiet(4);
        end

        // Fill every bucket twice, so that each one is freed and taken again. The
        // second time the textures that take the upper buckets get 10 records a lane.
        for (int pass = 0; pass < 2; pass++) begin
            $display("buckets: every bucket in use, then a new texture (pass %0d)", pass);
            texture_unit.ready_policy = READY_HELD_LOW;
            textures.delete();
            for (int index = 0; index < 64; index++) begin
                for (int copy = 0; copy < (pass == 1 && index >= 14 && index < 26 ? 10 : 1); copy++) begin
                    claim_quad(slot, quad);
                    resolve.source.queue_quad(slot, quad, 16'h1000 + 16'(64 * pass + index), 4'b1111);
                end
            end
            stalled = 0;
            start = longint'(core_cycle);
            while (stalled < 40 && longint'(core_cycle) - start < 3000) begin
                wait_core(1);
                stalled = (in_valid === 1'b1 && in_ready === 1'b0) ? stalled + 1 : 0;
            end
            if (stalled < 40) begin
                fail("buckets: ingest never stalled with 64 textures and smp_ready low");
            end
            reg_read(REG_STATUS, status);
            buckets = int'(status[13:8]);
            foreach (model.order[list]) begin
                textures[list / NUM_LANES] = 1;
            end
            $display("buckets: ingest stalled with %0d buckets in use, %0d textures accepted", buckets, textures.size());
            if (buckets < 24 || buckets > 48 || textures.size() < buckets || textures.size() > buckets + 4) begin
                fail($sformatf("buckets: %0d buckets in use with %0d textures in the block", buckets, textures.size()));
            end
            texture_unit.ready_policy = READY_ALWAYS;
            wait_quiet(20);
        end

        // Hold seven records a lane of a texture in every bucket. The textures
        // come in turn, so every beat looks its key up, and each list spans
        // pages whose links were written while the drain waited. As the drain
        // starts on a list, two more beats of its texture are sent, which
        // append to the list while its last records are read.
        enter_phase("buckets: every bucket holds several pages, textures in turn");
        release_directed_slot();
        wait_quiet(10);
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int round = 0; round < 9; round++) begin
            for (int index = 0; index < MIN_BUCKETS; index++) begin
                logic [15:0] texture;
                logic [255:0] records;
                texture = 16'h1357 + 16'(index) * 16'h0A53;
                claim_quad(slot, quad);
                if (round < 7) begin
                    resolve.source.queue_quad(slot, quad, texture, 4'b1111);
                end else begin
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        records[64 * lane +: 64] = resolve.source.make_record(texture, slot, quad);
                    end
                    resolve.source.queue_echo(texture, 4'b1111, records);
                end
            end
        end
        start = longint'(core_cycle);
        while (model.records_queued() < 7 * MIN_BUCKETS * NUM_LANES && longint'(core_cycle) - start < 1000) begin
            wait_core(1);
        end
        if (model.records_queued() < 7 * MIN_BUCKETS * NUM_LANES) begin
            fail($sformatf("buckets: ingest stalled with each of %0d textures already in a bucket", MIN_BUCKETS));
        end
        wait_core(10);
        reg_expect(REG_STATUS, 32'(MIN_BUCKETS) << 8, 32'h0000_3F00);
        texture_unit.ready_policy = READY_ALWAYS;
        wait_quiet(20);

        // Second record of a texture at every offset from the drain of the
        // first, alone or beside records of another texture
        enter_phase("buckets: a bucket drained empty while its texture arrives again (R1)");
        for (int offset = 0; offset <= 12; offset++) begin
            for (int variant = 0; variant < 5; variant++) begin
                logic [15:0] texture;
                logic [15:0] other;
                logic [3:0] first_mask;
                logic [3:0] second_mask;
                logic [255:0] records;
                int worst;
                texture = 16'h0500 + 16'(offset * 8 + variant);
                other = texture + 16'h0100;
                first_mask = variant == 1 || variant == 3 ? 4'b0001 : variant == 2 ? 4'b0011 : 4'b1111;
                second_mask = variant == 1 || variant >= 3 ? 4'b0001 : variant == 2 ? 4'b1100 : 4'b1111;
                wait_quiet(10);
                model.latency_max = 0;
                claim_quad(slot, quad);
                if (offset == 0) begin
                    records = '0;
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        records[64 * lane +: 64] = resolve.source.make_record(lane < 2 || variant != 3 ? texture : other, slot, quad);
                    end
                    resolve.source.queue_beat(4'b1111, records);
                end else begin
                    resolve.source.queue_quad(slot, quad, texture, first_mask);
                    resolve.source.queue_idle(offset - 1);
                    claim_quad(slot, quad);
                    records = '0;
                    for (int lane = 0; lane < NUM_LANES; lane++) begin
                        records[64 * lane +: 64] = resolve.source.make_record(second_mask[lane] ? texture : other, slot, quad);
                    end
                    resolve.source.queue_beat(variant == 3 ? 4'b1111 : second_mask, records);
                    if (variant == 4) begin
                        claim_quad(slot, quad);
                        resolve.source.queue_quad(slot, quad, other, 4'b1111);
                    end
                end
                wait_quiet(4);
                worst = model.latency_max;
                if (worst > 10) begin
                    fail($sformatf("buckets: second record %0d cycles after the first took %0d cycles", offset, worst));
                end
            end
        end

        test_close_race();
        test_close_key();

        // Hold one texture in every bucket, then send each one again in the
        // cycle after its sample leaves, which meets the close of its own
        // bucket. Idle cycles before the echo move it across the close.
        enter_phase("buckets: every texture sent again as its bucket empties");
        release_directed_slot();
        wait_quiet(10);
        for (int delay = 0; delay < 3; delay++) begin
            texture_unit.ready_policy = READY_HELD_LOW;
            resolve.source.echo_delay = delay;
            for (int index = 0; index < MIN_BUCKETS; index++) begin
                logic [15:0] texture;
                logic [255:0] records;
                texture = 16'h2400 + 16'(32 * delay + index);
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, 4'b1111);
                claim_quad(slot, quad);
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    records[64 * lane +: 64] = resolve.source.make_record(texture, slot, quad);
                end
                resolve.source.queue_echo(texture, 4'b1111, records);
            end
            start = longint'(core_cycle);
            while (model.records_queued() < MIN_BUCKETS * NUM_LANES && longint'(core_cycle) - start < 1000) begin
                wait_core(1);
            end
            wait_core(10);
            texture_unit.ready_policy = READY_ALWAYS;
            wait_quiet(20);
        end
        resolve.source.echo_delay = 0;

        // One beat per bucket, back to back
        enter_phase("buckets: one-beat buckets back to back (R2)");
        for (int round = 0; round < 4; round++) begin
            for (int index = 0; index < 12; index++) begin
                logic [15:0] texture;
                logic [3:0] mask;
                case (round)
                    0: texture = 16'h0700 + 16'(index);
                    1: texture = 16'h0720 + 16'(index % 2);
                    2: texture = 16'h0740 + 16'(index % 3);
                    default: texture = 16'h0760 + 16'(index);
                endcase
                mask = round == 3 ? 4'(1 << (index % 4)) : 4'b1111;
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, mask);
                if (round == 2 && index % 4 == 3) begin
                    resolve.source.queue_idle(1 + index / 4);
                end
            end
            wait_quiet(12);
        end

        release_directed_slot();
        finish_traffic("buckets, directed");

        // One texture over many pages
        enter_phase("buckets: one texture streamed over many pages (R3)");
        resolve.source.auto_tiles = 1'b1;
        resolve.source.textures_per_tile = 1;
        resolve.source.texture_pool = 1;
        resolve.source.texture_drift_tiles = 1000000;
        resolve.source.texture_base = 16'h0900;
        resolve.source.tile_limit = resolve.source.tiles_started + 40;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 60;
        wait_core(1200);
        texture_unit.ready_policy = READY_ALWAYS;
        wait_core(600);
        resolve.source.random_lanes = 1'b1;
        texture_unit.ready_policy = READY_TOGGLE;
        wait_core(600);
        finish_traffic("buckets, streaming");
        resolve.source.random_lanes = 1'b0;
        resolve.source.tile_limit = 0;
        resolve.source.texture_base = 16'h0100;
        test_link_buffer();
    endtask

    // Spill and refill around the water marks
    task automatic test_spill();
        longint start;
        longint samples_before;

        test_spill_remainder();

        enter_phase("spill: smp_ready low until all 16 slots are outstanding (R6)");
        texture_unit.ready_policy = READY_HELD_LOW;
        resolve.source.auto_tiles = 1'b1;
        resolve.source.textures_per_tile = 4;
        resolve.source.texture_pool = 8;
        resolve.source.tile_limit = resolve.source.tiles_started + NUM_SLOTS;
        spill_store.residency = 40;
        start = longint'(core_cycle);
        while ((resolve.credits_held() != 0 || resolve.busy()) && longint'(core_cycle) - start < 12000) begin
            wait_core(8);
        end
        if (resolve.busy()) begin
            fail($sformatf("spill: ingest deadlocked with smp_ready low: %s", traffic_state()));
        end
        $display("spill: all slots in at cycle %0d, %0d records spilled", core_cycle, total_spilled);
        if (total_spilled == 0) begin
            fail("spill: the store filled without a spill");
        end
        wait_core(100);
        texture_unit.ready_policy = READY_ALWAYS;
        finish_traffic("spill, all slots");
        resolve.source.tile_limit = 0;

        enter_phase("spill: spill_ready stalls with the drain running");
        reg_write(REG_WATER_MARKS, 32'h0050_003C);
        resolve.source.auto_tiles = 1'b1;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 40;
        spill_store.ready_policy = READY_TOGGLE;
        spill_store.residency = 5;
        wait_core(1200);
        spill_store.ready_policy = READY_HELD_LOW;
        start = longint'(core_cycle);
        while (spill_valid !== 1'b1 && longint'(core_cycle) - start < 2000) begin
            wait_core(1);
        end
        if (spill_valid === 1'b1) begin
            reg_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002);
        end else begin
            fail("spill: no spill beat waiting while spill_ready was low");
        end
        texture_unit.ready_policy = READY_ALWAYS;
        samples_before = total_samples;
        wait_core(400);
        if (total_samples == samples_before) begin
            fail("spill: no sample left while spill_ready was low");
        end
        spill_store.ready_policy = READY_RANDOM;
        spill_store.ready_percent = 50;
        texture_unit.ready_policy = READY_RANDOM;
        wait_core(600);
        finish_traffic("spill, stalls");

        enter_phase("spill: spills started mid-batch, refill at once (R10)");
        reg_write(REG_WATER_MARKS, 32'h0070_0064);
        resolve.source.auto_tiles = 1'b1;
        resolve.source.random_lanes = 1'b1;
        texture_unit.ready_policy = READY_TOGGLE;
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.residency = 1;
        spill_store.random_grouping = 1'b0;
        wait_core(1500);
        reg_write(REG_WATER_MARKS, 32'h0060_0030);
        spill_store.random_grouping = 1'b1;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 70;
        wait_core(1000);
        finish_traffic("spill, mid-batch");

        // Episodes of a page or two end while their last beat can still be
        // waiting at spill_*, and no later record of the bucket may pass it
        enter_phase("spill: short episodes with spill_ready random");
        reg_write(REG_WATER_MARKS, 32'h0041_0040);
        resolve.source.auto_tiles = 1'b1;
        resolve.source.random_lanes = 1'b0;
        resolve.source.textures_per_tile = 2;
        resolve.source.texture_pool = 3;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 55;
        spill_store.ready_policy = READY_RANDOM;
        spill_store.ready_percent = 25;
        spill_store.residency = 30;
        wait_core(2000);
        finish_traffic("spill, short episodes");
        resolve.source.random_lanes = 1'b0;
        reg_write(REG_WATER_MARKS, 32'h0020_0010);
        test_spill_whole();
        test_spill_episode();
        test_refill_meets_ingest();
        $display("spill: %0d records spilled and %0d refilled", total_spilled, total_refilled);
    endtask

    // Refill and ingest beats taken in one cycle, for the merge cases. The
    // flags hold, in bits 3:0, the handshakes low in the cycle before a pair
    // and in bits 7:4 those low in the cycle after it, each as in_valid,
    // in_ready, refill_valid and refill_ready from bit 3 down. in_ready can
    // fall right after a pair only if the merge stalls in the pair's cycle
    // (every bucket in use, or a lane at its page reserve), which this phase
    // does not set up, so it is not asked for.
    localparam logic [7:0] pair_unreachable = 8'b0100_0000;
    bit         pair_watch = 1'b0;
    int         pair_cases [NUM_LANES];
    logic [7:0] pair_flags [NUM_LANES];
    logic [3:0] pair_lanes_before = '0;
    logic [3:0] handshake_before = '1;

    always @(posedge clk_core) begin
        logic [3:0] handshake;
        logic [3:0] lanes;
        handshake = {in_valid === 1'b1, in_ready === 1'b1, refill_valid === 1'b1, refill_ready === 1'b1};
        lanes = '0;
        if (pair_watch && core_live) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (pair_lanes_before[lane]) begin
                    pair_flags[lane][7:4] |= ~handshake;
                end
            end
            if (handshake == 4'b1111) begin
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    if (in_lane_valid[lane] && refill_lane_valid[lane]
                            && in_record[64 * lane + 48 +: 16] == refill_record[64 * lane + 48 +: 16]) begin
                        lanes[lane] = 1'b1;
                        pair_cases[lane]++;
                        pair_flags[lane][3:0] |= ~handshake_before;
                    end
                end
            end
        end
        pair_lanes_before = lanes;
        handshake_before = handshake;
    end

    // Spill one texture with the refill held back, then let its records
    // return while resolve sends more of it, so that refill and ingest beats
    // of one texture and lane are taken together. The model appends the
    // refill beat first and checks the order at smp_*.
    task automatic test_refill_meets_ingest();
        int slot;
        int quad;
        longint start;
        bit covered;
        logic [7:0] all_flags;
        enter_phase("spill: refill and ingest beats of one texture and lane taken in one cycle");
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            pair_cases[lane] = 0;
            pair_flags[lane] = '0;
        end
        resolve.source.auto_tiles = 1'b0;
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.residency = 1;
        covered = 1'b0;
        for (int round = 0; round < 6 && !covered; round++) begin
            logic [15:0] texture;
            texture = 16'h0E50 + 16'(round);

            // Hold the drain on one texture and queue whole pages of another
            texture_unit.ready_policy = READY_HELD_LOW;
            spill_store.hold_refill = 1'b1;
            for (int index = 0; index < 6; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, 16'h0E4F, 4'b1111);
            end
            for (int index = 0; index < 32; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, 4'b1111);
            end
            while (resolve.busy()) begin
                wait_core(1);
            end
            wait_core(20);

            // Spill it and keep the records in L1
            model.spill_tally.delete();
            reg_write(REG_WATER_MARKS, 32'h007F_0070);
            start = longint'(core_cycle);
            while ((model.spill_tally.num() == 0 || model.spill_quiet < 40) && longint'(core_cycle) - start < 2000) begin
                wait_core(4);
            end
            if (model.spill_tally.num() == 0) begin
                fail($sformatf("spill: texture %0h was not spilled", texture));
            end
            reg_write(REG_WATER_MARKS, 32'h0020_0010);
            texture_unit.ready_policy = round % 2 == 0 ? READY_RANDOM : READY_TOGGLE;
            texture_unit.ready_percent = 60;
            while (refill_ready !== 1'b1) begin
                wait_core(1);
            end

            // Release the refill as resolve starts on the same texture, with
            // gaps on both sides
            @(negedge clk_core);
            spill_store.gap_percent = 40 - 5 * round;
            spill_store.random_grouping = round % 2 == 0;
            pair_watch = 1'b1;
            for (int index = 0; index < 32; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, 4'b1111);
                if ($urandom_range(99) < 20 + 10 * round) begin
                    resolve.source.queue_idle($urandom_range(1, 3));
                end
            end
            spill_store.hold_refill = 1'b0;
            while (spill_store.records_held() != 0 || resolve.busy()) begin
                wait_core(1);
            end
            pair_watch = 1'b0;
            spill_store.gap_percent = 0;
            spill_store.random_grouping = 1'b1;
            release_directed_slot();
            wait_quiet(10);

            // Ask for pairs in every lane, and for each handshake low in the
            // cycle before and after some pair
            all_flags = pair_unreachable;
            covered = 1'b1;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                $display("spill: round %0d lane %0d, %0d refill and ingest pairs, handshakes low before %b and after %b",
                    round, lane, pair_cases[lane], pair_flags[lane][3:0], pair_flags[lane][7:4]);
                all_flags |= pair_flags[lane];
                if (pair_cases[lane] == 0) begin
                    covered = 1'b0;
                end
            end
            if (all_flags != 8'hFF) begin
                covered = 1'b0;
            end
        end
        if (!covered) begin
            fail("spill: refill and ingest pairs missed a lane or a handshake low before or after a pair");
        end
        finish_traffic("spill, refill with ingest");
    endtask

    // Find the fewest free pages of any lane from refill_ready, which is high
    // only while every lane has more free pages than the high-water mark
    task automatic measure_free_pages(output int pages);
        int below;
        int above;
        below = 0;
        above = PAGES_PER_LANE;
        while (above - below > 1) begin
            int mark;
            mark = (below + above) / 2;
            reg_write(REG_WATER_MARKS, {8'd0, 8'(mark), 16'd0});
            wait_core(8);
            if (refill_ready === 1'b1) begin
                below = mark;
            end else begin
                above = mark;
            end
        end
        pages = above;
    endtask

    // Episodes of two pages a lane on a texture of seven records a lane leave
    // three records a lane behind, and those must leave at smp_* while the
    // spilled ones are still held in L1. Another texture sent first keeps the
    // drain busy with smp_ready low, so the one spilled is never read before.
    // Each round fits in one slot, whose other pixels are sent after the check.
    // The lanes of the spilled texture and the textures allocated ahead of it
    // change from round to round.
    task automatic test_spill_remainder();
        int slot;
        int quad;
        longint start;
        enter_phase("spill: episodes that leave three records a lane");
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.hold_refill = 1'b1;
        for (int round = 0; round < 3; round++) begin
            logic [15:0] texture;
            logic [3:0] mask;
            int free_pages;
            int ahead;
            ahead = (round + 1) % 3;
            mask = round == 0 ? 4'b0001 : round == 1 ? 4'b1111 : 4'b1000;
            texture = 16'h0A68 + 16'(ahead);
            texture_unit.ready_policy = READY_HELD_LOW;
            for (int index = 0; index < 6; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, 16'h0A70 + 16'(ahead), 4'b1111);
            end
            for (int index = 0; index < ahead; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, 16'h0A60 + 16'(index), 4'b1111);
            end
            for (int index = 0; index < 7; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, mask);
            end
            while (resolve.busy()) begin
                wait_core(1);
            end
            wait_core(20);

            // Set the marks so that the episode needs exactly two pages a lane
            measure_free_pages(free_pages);
            $display("spill: %0d free pages in the fullest lane", free_pages);
            model.spill_tally.delete();
            reg_write(REG_WATER_MARKS, {8'd0, 8'(free_pages + 2), 8'd0, 8'(free_pages + 1)});
            start = longint'(core_cycle);
            while ((model.spill_tally.num() == 0 || model.spill_quiet < 40) && longint'(core_cycle) - start < 1000) begin
                wait_core(4);
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                int list;
                list = int'(texture) * NUM_LANES + lane;
                if (mask[lane] && (!model.spill_tally.exists(list) || model.spill_tally[list] != 4)) begin
                    fail($sformatf("spill: texture %0h lane %0d moved %0d records, expected two pages",
                        texture, lane, model.spill_tally.exists(list) ? model.spill_tally[list] : 0));
                end
            end
            if (model.spill_tally.num() != lane_count(mask)) begin
                fail($sformatf("spill: %0d lists moved records, expected the %0d of texture %0h",
                    model.spill_tally.num(), lane_count(mask), texture));
            end

            // Drain with the refill held back
            reg_write(REG_WATER_MARKS, 32'h0020_0010);
            texture_unit.ready_policy = READY_ALWAYS;
            start = longint'(core_cycle);
            while (model.records_queued() != 0 && longint'(core_cycle) - start < 300) begin
                wait_core(4);
            end
            if (model.records_queued() != 0) begin
                fail($sformatf("spill: %0d records stayed in the block after an episode, the oldest %s",
                    model.records_queued(), model.oldest_text()));
            end
            release_directed_slot();
            wait_quiet(10);
        end
        spill_store.hold_refill = 1'b0;
        finish_traffic("spill, remainders");
    endtask

    // Episodes that want more pages than their bucket holds, in every bucket.
    // A texture of three whole pages a lane waits behind a texture that holds
    // the drain with smp_ready low, and behind one-record textures that take
    // buckets ahead of it, one more in each round, so that it lands in every
    // bucket in turn. The marks ask for every page up to 127 free, and the
    // episode must move two pages a lane and keep the last full one, so no
    // spill leaves a bucket without an available record.
    task automatic test_spill_whole();
        int slot;
        int quad;
        longint start;
        enter_phase("spill: episodes that want more pages than the bucket holds, in every bucket");
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.hold_refill = 1'b1;
        for (int round = 0; round < MIN_BUCKETS - 1; round++) begin
            logic [15:0] texture;
            int free_pages;
            texture = 16'h0B00 + 16'(round);
            texture_unit.ready_policy = READY_HELD_LOW;
            for (int index = 0; index < 6; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, 16'h0AF0, 4'b1111);
            end
            for (int index = 0; index < round; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, 16'h0AC0 + 16'(index), 4'b1111);
            end
            for (int index = 0; index < 6; index++) begin
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, texture, 4'b1111);
            end
            while (resolve.busy()) begin
                wait_core(1);
            end
            wait_core(20);

            // Trigger one episode that wants every page up to 127 free
            measure_free_pages(free_pages);
            model.spill_tally.delete();
            reg_write(REG_WATER_MARKS, {8'd0, 8'd127, 8'd0, 8'(free_pages + 1)});
            start = longint'(core_cycle);
            while ((model.spill_tally.num() == 0 || model.spill_quiet < 40) && longint'(core_cycle) - start < 1000) begin
                wait_core(4);
            end
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                int list;
                list = int'(texture) * NUM_LANES + lane;
                if (!model.spill_tally.exists(list) || model.spill_tally[list] != 4) begin
                    fail($sformatf("spill: texture %0h lane %0d moved %0d records, expected 4 of 6",
                        texture, lane, model.spill_tally.exists(list) ? model.spill_tally[list] : 0));
                end
            end

            // Drain, then let the spilled records return
            reg_write(REG_WATER_MARKS, 32'h0020_0010);
            texture_unit.ready_policy = READY_ALWAYS;
            wait_core(40);
            spill_store.hold_refill = 1'b0;
            release_directed_slot();
            wait_quiet(10);
            spill_store.hold_refill = 1'b1;
        end
        spill_store.hold_refill = 1'b0;

        // Fall below the mark with no bucket to move: the one with whole pages
        // has a batch open and the others hold one record a lane
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int index = 0; index < 14; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, index < 6 ? 16'h0AF0 : 16'h0AC0 + 16'(index), 4'b1111);
        end
        while (resolve.busy()) begin
            wait_core(1);
        end
        wait_core(20);
        begin
            int free_pages;
            measure_free_pages(free_pages);
            model.spill_tally.delete();
            reg_write(REG_WATER_MARKS, {8'd0, 8'd127, 8'd0, 8'(free_pages + 1)});
        end
        wait_core(200);
        if (model.spill_tally.num() != 0) begin
            fail("spill: records moved below the mark with no bucket of whole pages free of a batch");
        end
        reg_write(REG_WATER_MARKS, 32'h0020_0010);
        texture_unit.ready_policy = READY_ALWAYS;
        release_directed_slot();
        wait_quiet(10);

        if (probe_spill_buckets == 0) begin
            $display("spill: buckets of the episodes not traced in this build");
        end else begin
            int taken;
            int emptied;
            string missing;
            taken = 0;
            emptied = 0;
            missing = "";
            for (int bucket = 0; bucket < MIN_BUCKETS; bucket++) begin
                taken += int'(probe_spill_taken[bucket]);
                emptied += int'(probe_spill_emptied[bucket]);
                if (!probe_spill_taken[bucket]) begin
                    missing = {missing, $sformatf(" %0d", bucket)};
                end
            end
            if (missing != "") begin
                missing = {", not in", missing};
            end
            $display("spill: spill beats so far in %0d of %0d buckets%s, %0d left without an available record",
                taken, MIN_BUCKETS, missing, emptied);
            if (emptied != 0) begin
                fail($sformatf("spill: %0d buckets left without an available record by a spill", emptied));
            end
        end
        finish_traffic("spill, more pages than the bucket holds");
    endtask

    // One episode on a known backlog. Nothing of the two large textures has been
    // read, so every page is whole from the head and each lane moves the same
    // even number of records, first from the texture with the most pages.
    task automatic test_spill_episode();
        int slot;
        int quad;
        longint start;
        enter_phase("spill: one episode on a known backlog");
        texture_unit.ready_policy = READY_HELD_LOW;
        spill_store.ready_policy = READY_ALWAYS;
        spill_store.hold_refill = 1'b1;
        resolve.source.auto_tiles = 1'b0;
        for (int index = 0; index < 8; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, 16'h0A40 + 16'(index), 4'b1111);
        end
        for (int index = 0; index < 34; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, index < 10 ? 16'h0A50 : 16'h0A51, 4'b1111);
        end
        while (resolve.busy()) begin
            wait_core(1);
        end
        wait_core(30);
        model.spill_tally.delete();
        reg_write(REG_WATER_MARKS, 32'h007F_0070);

        // Wait for the spill port to go quiet after the episode
        start = longint'(core_cycle);
        while ((model.spill_tally.num() == 0 || model.spill_quiet < 80) && longint'(core_cycle) - start < 3000) begin
            wait_core(8);
        end
        if (model.spill_tally.num() == 0) begin
            fail("spill: no spill below the low-water mark");
        end else if (model.first_spill_texture != 16'h0A51) begin
            fail($sformatf("spill: took texture %0h first, not the texture with the most whole pages", model.first_spill_texture));
        end
        foreach (model.spill_tally[list]) begin
            int lane_zero;
            lane_zero = (list / NUM_LANES) * NUM_LANES;
            $display("spill: texture %0h lane %0d moved %0d records", list / NUM_LANES, list % NUM_LANES, model.spill_tally[list]);
            if (model.spill_tally[list] % 2 != 0) begin
                fail($sformatf("spill: texture %0h lane %0d moved %0d records, not whole pages",
                    list / NUM_LANES, list % NUM_LANES, model.spill_tally[list]));
            end
            if (!model.spill_tally.exists(lane_zero) || model.spill_tally[list] != model.spill_tally[lane_zero]) begin
                fail($sformatf("spill: texture %0h moved a different number of records in lane %0d than in lane 0",
                    list / NUM_LANES, list % NUM_LANES));
            end
        end
        reg_write(REG_WATER_MARKS, 32'h0020_0010);
        release_directed_slot();
        finish_traffic("spill, one episode");
    endtask

    // Thermal throttle and the sensor control handshake
    task automatic test_throttle();
        logic [31:0] data;
        longint wide_before;

        enter_phase("throttle: sensor enabled, traffic at full rate");
        model.check_released_batches = 1'b1;
        sensor_stimulus_pkg::temp_code = 10'd300;
        sensor_stimulus_pkg::volt_code = 8'd150;
        sensor_control(7'b0101011);
        reg_write(REG_TEMP_LIMIT, 32'd500, 4'b0011);
        settle_codes(1'b1);
        resolve.source.auto_tiles = 1'b1;
        texture_unit.latency_min = 10;
        texture_unit.latency_max = 20;
        wait_core(300);
        set_temperature(700);
        wide_before = wide_beats;
        wait_core(600);
        if (wide_beats != wide_before) begin
            fail("throttle: beats with more than two lanes while throttled");
        end
        set_temperature(500);
        wide_before = wide_beats;
        wait_core(400);
        if (wide_beats == wide_before) begin
            fail("throttle: no beat with more than two lanes at the limit");
        end
        set_temperature(501);
        wait_core(300);
        set_temp_limit(600);
        wait_core(300);
        set_temp_limit(100);
        wait_core(300);
        set_temp_limit(32'h3FF);
        wide_before = wide_beats;
        wait_core(300);
        if (wide_beats == wide_before) begin
            fail("throttle: drain stayed at two lanes after the throttle ended");
        end

        enter_phase("throttle: back-to-back SENSOR_CONTROL writes (R8)");
        for (int round = 0; round < 4; round++) begin
            logic [6:0] word;
            word = 7'($urandom) | 7'b1;
            reg_write(REG_SENSOR_CONTROL, {25'd0, word ^ 7'b0000110});
            reg_write(REG_SENSOR_CONTROL, {25'd0, word});

            // Only SENSOR_CONTROL writes wait for the handshake, so this one
            // completes while the word is still on its way
            reg_write(REG_TEMP_LIMIT, model.temp_limit);
            reg_read(REG_SENSOR_CONTROL, data);
            if (data[31] !== 1'b1) begin
                fail("throttle: SENSOR_CONTROL not busy right after a write and a TEMP_LIMIT write");
            end
            reg_read(REG_STATUS, data);
            sensor_control(word);
            reg_expect(REG_STATUS, 32'd0, 32'h0000_0004);
        end
        set_temperature(900);
        wait_core(300);

        enter_phase("throttle: codes held while the sensor is disabled");
        sensor_control(7'b0000100);
        sensor_stimulus_pkg::temp_code = 10'd100;
        wait_sensor(40);
        reg_expect(REG_SENSOR_CODES, 32'h8000_0000 | (32'(sensor_stimulus_pkg::volt_code) << 10) | 32'd900, 32'hFFFF_FFFF);
        sensor_control(7'b0000101);
        set_temp_limit(500);
        set_temperature(200);
        wait_core(200);
        test_hysteresis();
        finish_traffic("throttle");
    endtask

    // Edges of write responses and of beats after arming, for the throttle timing
    longint response_seen = -1;
    longint narrow_seen = -1;
    longint wide_seen = -1;
    bit     narrow_armed = 1'b0;
    logic   bvalid_before = 1'b0;

    always @(posedge clk_core) begin
        if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
            response_seen = longint'(core_cycle);
        end
        bvalid_before = axi_bvalid;
        if (narrow_armed && smp_valid === 1'b1 && smp_ready === 1'b1) begin
            if (lane_count(smp_lane_valid) > 2) begin
                wide_seen = longint'(core_cycle);
            end else begin
                narrow_seen = longint'(core_cycle);
                narrow_armed = 1'b0;
            end
        end
    end

    // Write TEMP_LIMIT with the codes standing still and wait for the throttle
    task automatic write_temp_limit(logic [31:0] data, logic [3:0] strobe);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        reg_write(REG_TEMP_LIMIT, data, strobe);
        settle_codes(1'b1);
        $display("throttle: TEMP_LIMIT %h strobe %b, temperature %0d, limit %0d, release %0d, throttled %0d",
            data, strobe, sensor_temperature(), model.temp_limit[9:0], model.temp_limit[25:16], model.throttle_required);
    endtask

    task automatic set_temp_limits(int limit, int release_temperature);
        write_temp_limit({6'd0, 10'(release_temperature), 6'd0, 10'(limit)}, 4'hF);
    endtask

    // Wider beats must come back once the throttle is released. Narrow beats
    // while throttled are checked beat by beat in the model.
    task automatic expect_drain(string step, int cycles);
        longint wide_before;
        wide_before = wide_beats;
        wait_core(cycles);
        if (!model.throttle_required && !model.throttle_possible && wide_beats == wide_before) begin
            fail($sformatf("throttle: %s, no beat of more than two lanes in %0d cycles with the throttle released",
                step, cycles));
        end
    endtask

    // Queue whole tiles of two textures with the drain held, so that it
    // streams four-lane beats once released
    task automatic hold_backlog(int tiles);
        longint start;
        resolve.source.auto_tiles = 1'b0;
        start = longint'(core_cycle);
        while (!traffic_idle() || resolve.credits_held() < tiles) begin
            wait_core(8);
            if (longint'(core_cycle) - start > 20000) begin
                fail($sformatf("throttle: traffic never finished before a backlog: %s", traffic_state()));
                return;
            end
        end
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int tile = 0; tile < tiles; tile++) begin
            resolve.source.queue_rest(resolve.source.take_credit(), 16'h3500 + 16'(tile % 2));
        end
        while (resolve.busy() || model.records_queued() < tiles * PIXELS_PER_TILE) begin
            wait_core(1);
        end
        wait_core(10);
        texture_unit.ready_policy = READY_ALWAYS;
        wait_core(16);
    endtask

    // Wait for the first beat of two lanes, which must follow a four-lane
    // beat in the edge before, so that the throttle's edge is exact
    task automatic wait_onset(string cause, longint start, output longint onset);
        while (narrow_armed && longint'(core_cycle) - start < 400) begin
            wait_core(1);
        end
        onset = narrow_seen;
        if (narrow_armed || wide_seen != narrow_seen - 1) begin
            fail($sformatf("throttle: no four-lane beat right before the first beat of two lanes after %s (cycles %0d and %0d)",
                cause, wide_seen, narrow_seen));
        end
        narrow_armed = 1'b0;
    endtask

    // Cycles from a TEMP_LIMIT write response to the first beat of two lanes,
    // and from an AXI edge at which a write is asked for to its response
    task automatic measure_write_onset(output longint delay, output longint write_latency, output int axi_parity);
        longint asked;
        longint onset;
        set_temp_limits(500, 400);
        hold_backlog(10);
        @(negedge clk_core);
        if (clk_axi) begin
            @(negedge clk_core);
        end
        asked = longint'(core_cycle);
        axi_parity = int'(asked % 2);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        narrow_armed = 1'b1;
        reg_write(REG_TEMP_LIMIT, 32'd449, 4'b0011);
        write_latency = response_seen - asked;
        wait_onset("a TEMP_LIMIT write", asked, onset);
        delay = onset - response_seen;
        settle_codes(1'b1);
        $display("throttle: write asked for at cycle %0d, response at %0d, first beat of two lanes at %0d",
            asked, response_seen, onset);
        wait_quiet(10);
    endtask

    // Edge at which a write response would meet the next code, found from a
    // code that throttles a streaming drain
    task automatic measure_code_arrival(longint delay, output longint arrival);
        longint start;
        longint onset;
        set_temperature(450);
        set_temp_limits(500, 460);
        set_temp_limits(500, 400);
        hold_backlog(10);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        narrow_armed = 1'b1;
        start = longint'(core_cycle);
        sensor_stimulus_pkg::temp_code = 10'd520 - {4'd0, model.sensor_control[6:1]};
        wait_onset("a code of 520", start, onset);
        arrival = onset - delay;
        settle_codes(1'b1);
        $display("throttle: code of 520 set at cycle %0d, first beat of two lanes at %0d, so it meets a write response at %0d",
            start, onset, arrival);
        wait_quiet(10);
        resolve.source.auto_tiles = 1'b1;
    endtask

    // Rising edges of the sensor clock, kept for the code-arrival phase
    real sensor_rise_ns [$];

    always @(posedge clk_sensor) begin
        sensor_rise_ns.push_back($realtime);
        if (sensor_rise_ns.size() > 1024) begin
            void'(sensor_rise_ns.pop_front());
        end
    end

    // Count the core edges in (from_ns, to_ns]. Cycle c is sampled at the edge
    // at (c + 0.5) core periods, because the generator places every edge from time 0.
    function automatic longint core_edges_between(real from_ns, real to_ns);
        return longint'($floor(to_ns / period_ns - 0.5)) - longint'($floor(from_ns / period_ns - 0.5));
    endfunction

    // A code above the limit and a write that moves the limit above it, the
    // response placed at an offset from the code's edge. The new limit is
    // applied to the new code when both arrive together, so only a code that
    // arrives first throttles, and the hold keeps it.
    task automatic write_meets_code(longint arrival, longint write_latency, int axi_parity, int offset);
        longint next;
        longint asked;
        int seen;
        int strobes;
        real code_ns;
        set_temperature(450);
        set_temp_limits(500, 460);
        set_temp_limits(500, 300);

        // Codes come every eight sensor periods, which need not be whole core
        // cycles. Count the core edges from the last sensor edge before the
        // measured code, which has the phase of the code's own edge to within
        // a few picoseconds, to each later code.
        code_ns = -1.0;
        foreach (sensor_rise_ns[index]) begin
            if (sensor_rise_ns[index] < (real'(arrival) + 0.5) * period_ns) begin
                code_ns = sensor_rise_ns[index];
            end
        end
        if (code_ns < 0.0) begin
            fail($sformatf("throttle: no sensor edge kept from before cycle %0d", arrival));
        end
        next = arrival;
        strobes = 0;
        while (next - longint'(core_cycle) < 100) begin
            strobes++;
            next = arrival + core_edges_between(code_ns, code_ns + 8.0 * real'(strobes) * sensor_period_ns);
        end
        asked = next + offset - write_latency;
        if (asked % 2 != axi_parity) begin
            $display("throttle: offset %0d needs a write between AXI edges, skipped", offset);
            return;
        end
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        while (longint'(core_cycle) < next - 60) begin
            @(negedge clk_core);
        end
        sensor_stimulus_pkg::temp_code = 10'd520 - {4'd0, model.sensor_control[6:1]};
        while (longint'(core_cycle) < asked) begin
            @(negedge clk_core);
        end
        reg_write(REG_TEMP_LIMIT, {6'd0, 10'd300, 6'd0, 10'd600});
        seen = int'(response_seen - next);
        model.throttle_state = seen > 0;
        settle_codes(1'b1);
        $display("throttle: write response %0d cycles after the code of 520, throttled %0d", seen, model.throttle_required);
        if (seen != offset) begin
            fail($sformatf("throttle: write response placed %0d cycles from the code, %0d asked for", seen, offset));
        end
        expect_drain($sformatf("write response %0d cycles after the code", seen), 150);
    endtask

    // Throttle hysteresis between the limit and the release of TEMP_LIMIT
    task automatic test_hysteresis();
        int steps [10] = '{450, 501, 450, 401, 400, 450, 500, 501, 500, 399};
        longint delay;
        longint write_latency;
        longint arrival;
        int axi_parity;

        enter_phase("throttle: limit 500 and release 400, one code at a time");
        resolve.source.auto_tiles = 1'b1;
        set_temp_limits(500, 400);
        foreach (steps[index]) begin
            set_temperature(steps[index]);
            expect_drain($sformatf("temperature %0d", steps[index]), 200);
        end

        enter_phase("throttle: release at and above the limit");
        set_temp_limits(500, 600);
        set_temperature(501);
        set_temperature(450);
        expect_drain("release 600, temperature 450", 200);
        set_temp_limits(500, 500);
        set_temperature(501);
        set_temperature(500);
        expect_drain("release 500, temperature 500", 200);

        enter_phase("throttle: TEMP_LIMIT written while throttled");
        set_temp_limits(500, 400);
        set_temperature(501);
        set_temperature(450);

        // Raise the release above the temperature, then lower it again
        write_temp_limit(32'h00CC_0000, 4'b0100);
        expect_drain("release 460 written while held at 450", 200);
        write_temp_limit(32'h0090_0000, 4'b0100);
        expect_drain("release 400 written back", 200);
        set_temperature(501);
        set_temperature(450);

        // Lower the limit below the temperature, then put the temperature in the band
        write_temp_limit(32'h0000_01A4, 4'b0011);
        write_temp_limit(32'h0190_012C, 4'hF);
        write_temp_limit(32'h0000_01CC, 4'b0011);
        expect_drain("limit 460 and release 400 at 450", 200);
        write_temp_limit(32'h03FF_0000, 4'b1100);
        expect_drain("release 1023 at 450", 200);
        write_temp_limit(32'h0190_0000, 4'b1100);
        write_temp_limit(32'h0000_01C1, 4'b0011);
        expect_drain("limit 449 at 450", 200);

        enter_phase("throttle: codes invalid while held, a sensor reset");
        write_temp_limit(32'h0000_01F4, 4'b0011);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        fork
            pulse_reset("sensor", 30);
            begin
                settle_codes(1'b0);
                expect_drain("sensor in reset", 100);
            end
        join
        while (!sensor_live) begin
            @(posedge clk_core);
        end
        settle_codes(1'b1);
        expect_drain("temperature 450 after the sensor reset", 200);

        enter_phase("throttle: codes invalid while held, a core reset");
        set_temperature(501);
        set_temperature(450);
        model.throttle_possible = 1'b1;
        model.throttle_required = 1'b0;
        pulse_reset("core", core_reset_cycles);
        while (!core_live) begin
            @(posedge clk_core);
        end
        settle_codes(1'b1);
        expect_drain("temperature 450 after the core reset", 200);

        // Measure the edge of a code at two sensor phases one core cycle
        // apart, because a write response only comes at an AXI edge
        enter_phase("throttle: a TEMP_LIMIT write in the cycle a code arrives");
        measure_write_onset(delay, write_latency, axi_parity);
        $display("throttle: first beat of two lanes %0d cycles after a TEMP_LIMIT write response, response %0d cycles after the write was asked for",
            delay, write_latency);
        for (int phase = 0; phase < 2; phase++) begin
            // Lengthen one half period of the sensor clock by a core period.
            // The generator takes the period when a half period starts, so it
            // is set back at the next edge.
            if (phase == 1) begin
                real sensor_nominal_ns;
                sensor_nominal_ns = sensor_period_ns;
                @(posedge clk_sensor);
                sensor_period_ns = sensor_nominal_ns + 2.0 * period_ns;
                @(negedge clk_sensor);
                sensor_period_ns = sensor_nominal_ns;
            end
            measure_code_arrival(delay, arrival);
            for (int offset = -2; offset <= 2; offset++) begin
                write_meets_code(arrival, write_latency, axi_parity, offset);
            end
        end
    endtask

    // Every register, strobes, errors and encodings
    task automatic test_registers();
        logic [31:0] data;
        logic [11:0] unused [6] = '{12'h024, 12'h028, 12'h03C, 12'h060, 12'h100, 12'hFFC};
        logic [11:0] writable [6] = '{REG_WATER_MARKS, REG_AGE_LIMIT, REG_TEMP_LIMIT, REG_WEIGHTS_LO,
                                      REG_WEIGHTS_HI, REG_SENSOR_CONTROL};

        enter_phase("registers: reset values");
        check_reset_values(1'b1);

        enter_phase("registers: unlisted addresses and read-only registers");
        foreach (unused[index]) begin
            reg_read(unused[index] | 12'(index % 4), data);
            reg_write(unused[index], $urandom, 4'hF);
        end
        reg_write(REG_ID, 32'hFFFF_FFFF, 4'hF);
        reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
        reg_write(REG_SENSOR_CODES, 32'hFFFF_FFFF, 4'hF);
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);

        enter_phase("registers: byte strobes and address bits 1:0");
        axi.skew_max = 3;
        axi.response_delay_max = 3;
        for (int round = 0; round < 40; round++) begin
            logic [11:0] address;
            address = writable[round % 6];
            if (address == REG_SENSOR_CONTROL) begin
                reg_write(address | 12'(round % 4), $urandom & ~32'h1, 4'($urandom));
                sensor_control(7'(model.sensor_control));
            end else begin
                reg_write(address | 12'(round % 4), $urandom, 4'($urandom));
            end

            // Read back every writable register, so that a write landing in another one shows
            foreach (writable[index]) begin
                reg_read(writable[index] | 12'((round + index) % 4), data);
            end
        end

        enter_phase("registers: water marks and age limit encodings (R5)");
        reg_write(REG_WATER_MARKS, 32'h0030_0030);
        reg_write(REG_WATER_MARKS, 32'h0010_0030);
        reg_write(REG_WATER_MARKS, 32'h0021_0020);
        reg_write(REG_WATER_MARKS, 32'h0000_0040, 4'b0001);
        reg_write(REG_WATER_MARKS, 32'h0080_0000, 4'b0100);
        reg_write(REG_WATER_MARKS, 32'h0080_0000, 4'b0100);
        reg_write(REG_WATER_MARKS, 32'h0000_007F, 4'b0001);
        reg_write(REG_WATER_MARKS, 32'h0000_0080, 4'b0001);
        reg_write(REG_WATER_MARKS, 32'h00C8_0096);
        reg_write(REG_WATER_MARKS, 32'h0020_0010);
        reg_write(REG_AGE_LIMIT, 32'h0000_0000);
        reg_write(REG_AGE_LIMIT, 32'hFFFF_0000);
        reg_write(REG_AGE_LIMIT, 32'h0000_0001);
        reg_write(REG_AGE_LIMIT, 32'h0000_0000, 4'b0001);
        reg_write(REG_AGE_LIMIT, 32'h0000_FF00, 4'b0010);
        reg_write(REG_AGE_LIMIT, 32'h0000_0000, 4'b0010);
        reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
        reg_write(REG_AGE_LIMIT, 32'd256);
        reg_write(REG_WEIGHTS_LO, 32'hFEDC_BA98);
        reg_write(REG_WEIGHTS_HI, 32'h7654_3210);
        reg_write(REG_WEIGHTS_LO, 32'h0000_0000);
        reg_write(REG_WEIGHTS_HI, 32'h0000_0000);
        reg_write(REG_TEMP_LIMIT, 32'hFFFF_FFFF);
        reg_write(REG_TEMP_LIMIT, 32'h0000_0155);
        reg_write(REG_TEMP_LIMIT, 32'h0000_03FF);

        // Merge the release field byte by byte
        reg_write(REG_TEMP_LIMIT, 32'h0155_0000, 4'b0100);
        reg_expect(REG_TEMP_LIMIT, 32'h0055_03FF, 32'hFFFF_FFFF);
        reg_write(REG_TEMP_LIMIT, 32'hFE00_0000, 4'b1000);
        reg_expect(REG_TEMP_LIMIT, 32'h0255_03FF, 32'hFFFF_FFFF);
        reg_write(REG_TEMP_LIMIT, 32'hFFFF_0100, 4'b0011);
        reg_expect(REG_TEMP_LIMIT, 32'h0255_0100, 32'hFFFF_FFFF);
        reg_write(REG_TEMP_LIMIT, 32'h03FF_03FF);

        enter_phase("registers: counters against traffic");
        resolve.source.auto_tiles = 1'b1;
        resolve.source.tile_limit = resolve.source.tiles_started + 24;
        texture_unit.corrupt_beats = 3;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 80;
        wait_core(200);
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            reg_read(counter_address(index), data);
        end
        enter_phase("registers: a counter write meeting an increment");
        texture_unit.ready_policy = READY_ALWAYS;
        reg_write(REG_RECORDS_IN, 32'h1000_0000);
        reg_write(REG_SAMPLES_OUT, 32'h2000_0000);
        wait_core(100);
        reg_read(REG_RECORDS_IN, data);
        finish_traffic("registers, counters");
        resolve.source.tile_limit = 0;

        enter_phase("registers: counter loads with strobes");
        for (int index = 0; index < NUM_COUNTERS; index++) begin
            reg_write(counter_address(index), $urandom, 4'($urandom));
            reg_read(counter_address(index), data);
            reg_write(counter_address(index), 32'hFFFF_FFFF);
            reg_read(counter_address(index), data);
        end
        enter_phase("registers: a read and a write of one register together");
        for (int round = 0; round < 6; round++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            logic [31:0] seen;
            logic [1:0] read_response;
            logic [1:0] write_response;
            longint read_first;
            longint read_last;
            longint write_first;
            longint write_last;
            bit aborted;
            old_value = model.temp_limit;
            new_value = {6'd0, 10'($urandom), 6'd0, 10'($urandom)};
            axi.skew_max = 0;
            axi.response_delay_max = 0;
            fork
                axi.write(REG_TEMP_LIMIT, new_value, 4'hF, write_response, write_first, write_last, aborted);
                axi.read(REG_TEMP_LIMIT, seen, read_response, read_first, read_last, aborted);
            join
            model.temp_limit = new_value;
            if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
                fail("registers: read and write together not answered OKAY");
            end
            if (read_first == write_first && seen !== old_value) begin
                fail($sformatf("registers: read with a write in the same cycle gave %h, expected the old %h", seen, old_value));
            end
            if (seen !== old_value && seen !== new_value) begin
                fail($sformatf("registers: read during a write gave %h", seen));
            end
            reg_expect(REG_TEMP_LIMIT, new_value, 32'hFFFF_FFFF);
        end
        reg_write(REG_TEMP_LIMIT, 32'h3FF);
        axi.skew_max = 0;
        axi.response_delay_max = 0;

        // Write byte 0 of RECORDS_IN in each cycle around a carry out of bit
        // 15, which a counter kept in two halves must not lose
        enter_phase("registers: counter writes around a carry out of bit 15");
        texture_unit.ready_policy = READY_ALWAYS;
        for (int round = 0; round < 24; round++) begin
            int slot;
            int quad;
            logic [31:0] data;
            reg_write(REG_RECORDS_IN, 32'h0000_FF80);
            wait_core(2);
            fork
                begin
                    if (round % 2 == 1) begin
                        resolve.source.queue_idle(1);
                    end
                    for (int index = 0; index < 64; index++) begin
                        claim_quad(slot, quad);
                        resolve.source.queue_quad(slot, quad, 16'h2000 + 16'(round), 4'b1111);
                    end
                end
                begin
                    wait_core(14 + round);
                    reg_write(REG_RECORDS_IN, 32'h0000_0000, 4'b0001);
                end
            join
            wait_quiet(10);
            reg_read(REG_RECORDS_IN, data);
        end
        $display("registers: 24 writes of byte 0 placed across a carry out of bit 15 of RECORDS_IN");
    endtask

    // Fill two buckets with smp_ready low, then drain them with the batches logged
    task automatic preload_two(logic [15:0] light, int light_tiles, logic [15:0] heavy, int heavy_tiles);
        model.log_batches = 1'b1;
        model.batches.delete();
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int tile = 0; tile < light_tiles + heavy_tiles; tile++) begin
            int slot;
            slot = -1;
            while (slot < 0) begin
                slot = resolve.source.take_credit();
                if (slot < 0) begin
                    wait_core(4);
                end
            end
            resolve.source.queue_rest(slot, (tile % 3 == 1 && tile / 3 < light_tiles) ? light : heavy);
        end
        while (resolve.busy()) begin
            wait_core(4);
        end
        wait_core(20);
        texture_unit.ready_policy = READY_ALWAYS;
        wait_quiet(20);
        model.log_batches = 1'b0;
    endtask

    // Hold one beat of a texture in every bucket until all have waited longer
    // than AGE_LIMIT. They became non-empty two cycles apart in the order sent,
    // so they pass the limit in that order and must leave in it. The second
    // round finds every bucket used and aged before.
    task automatic test_aged_order();
        int slot;
        int quad;
        longint start;
        enter_phase("weights: every bucket aged, served oldest first");
        reg_write(REG_AGE_LIMIT, 32'd16);
        for (int round = 0; round < 2; round++) begin
            logic [15:0] textures [$];
            texture_unit.ready_policy = READY_HELD_LOW;
            model.log_batches = 1'b1;
            model.batches.delete();
            for (int index = 0; index < MIN_BUCKETS; index++) begin
                textures.push_back(16'h3000 + 16'(64 * round + 7 * index));
                claim_quad(slot, quad);
                resolve.source.queue_quad(slot, quad, textures[index], 4'b1111);
                resolve.source.queue_idle(1);
            end
            start = longint'(core_cycle);
            while (model.records_queued() < MIN_BUCKETS * NUM_LANES && longint'(core_cycle) - start < 500) begin
                wait_core(1);
            end
            wait_core(100);
            texture_unit.ready_policy = READY_ALWAYS;
            wait_quiet(20);
            model.log_batches = 1'b0;
            if (model.batches.size() != MIN_BUCKETS) begin
                fail($sformatf("weights: %0d batches from %0d one-beat buckets", model.batches.size(), MIN_BUCKETS));
            end
            foreach (model.batches[index]) begin
                if (index < MIN_BUCKETS && model.batches[index].texture != textures[index]) begin
                    fail($sformatf("weights: aged batch %0d has texture %0h, expected %0h, the oldest waiting",
                        index, model.batches[index].texture, textures[index]));
                    break;
                end
            end
        end
        reg_write(REG_AGE_LIMIT, 32'd256);
        model.batches.delete();
    endtask

    // Build a backlog in many buckets with smp_ready low, every lane filled and
    // several pages a lane, then drain it with smp_ready high. Textures come in
    // turn, so every list spans pages written while the others grew. Quads
    // streamed into the same textures during the drain append to lists that
    // are being read, one every other cycle, or every cycle with eight
    // textures or fewer.
    task automatic drain_backlog(input int textures, input int fewest_quads, input int streamed,
                                 output longint samples, output longint cycles);
        int slot;
        int quad;
        int quads [];
        int most;
        int expected;
        quads = new[textures];
        most = 0;
        expected = 0;
        for (int index = 0; index < textures; index++) begin
            quads[index] = fewest_quads + 2 * (index % 4);
            most = quads[index] > most ? quads[index] : most;
            expected += NUM_LANES * quads[index];
        end
        wait_quiet(10);

        // Fill the buckets with the drain held
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int round = 0; round < most; round++) begin
            for (int index = 0; index < textures; index++) begin
                if (round < quads[index]) begin
                    claim_quad(slot, quad);
                    resolve.source.queue_quad(slot, quad, 16'h3100 + 16'(64 * textures + index), 4'b1111);
                end
            end
        end
        while (resolve.busy() || model.records_queued() < expected) begin
            wait_core(1);
        end
        wait_core(20);
        reg_expect(REG_STATUS, 32'(textures) << 8, 32'h0000_3F02);

        // Release the drain and stream more of the same textures, one quad
        // every other cycle
        backlog_mark = model.cycle;
        backlog_first = -1;
        backlog_last = -1;
        backlog_samples = 0;
        backlog_watch = 1'b1;
        texture_unit.ready_policy = READY_ALWAYS;
        for (int index = 0; index < streamed; index++) begin
            claim_quad(slot, quad);
            resolve.source.queue_quad(slot, quad, 16'h3100 + 16'(64 * textures + index % textures), 4'b1111);
            if (textures > 8) begin
                resolve.source.queue_idle(1);
            end
        end
        wait_quiet(4);
        backlog_watch = 1'b0;
        samples = backlog_samples;
        cycles = backlog_last - backlog_first + 1;
        $display("backlog: %0d textures, %0d to %0d records a lane, %0d quads streamed, %0d samples over %0d cycles",
            textures, fewest_quads, most, streamed, samples, cycles);
        if (samples < longint'(expected)) begin
            fail($sformatf("backlog: %0d samples counted in the drain, at least %0d expected", samples, expected));
        end
        release_directed_slot();
    endtask

    // Backlogged buckets drain at four samples a cycle with no idle cycle
    task automatic test_backlog();
        longint samples;
        longint cycles;
        longint all_samples;
        longint all_cycles;
        real rate;
        enter_phase("backlog: 12, 24, 16, 8 and 6 textures backlogged with smp_ready low, then drained");
        reg_write(REG_WEIGHTS_LO, 32'h0);
        reg_write(REG_WEIGHTS_HI, 32'h0);
        all_samples = 0;
        all_cycles = 0;
        drain_backlog(12, 6, 0, samples, cycles);
        all_samples += samples;
        all_cycles += cycles;
        drain_backlog(24, 3, 0, samples, cycles);
        all_samples += samples;
        all_cycles += cycles;
        drain_backlog(16, 5, 96, samples, cycles);
        all_samples += samples;
        all_cycles += cycles;
        drain_backlog(8, 8, 160, samples, cycles);
        all_samples += samples;
        all_cycles += cycles;
        drain_backlog(6, 18, 240, samples, cycles);
        all_samples += samples;
        all_cycles += cycles;
        rate = real'(all_samples) / real'(all_cycles);
        $display("FIGURE backlog_samples_per_cycle %.3f", rate);
        if (rate < 3.98) begin
            fail($sformatf("backlog: %.3f samples a cycle over the drain, below 3.98", rate));
        end
        finish_traffic("backlog");
    endtask

    // Weighted round robin, aging and a mixed-weight workload
    task automatic test_weights();
        int heavy_left;
        int heavy_between;
        int rounds;
        longint last_end;
        longint worst_gap;
        real drain_rate;

        test_aged_order();

        // Skip the first batches, which D0 picked while only some records were in
        enter_phase("weights: two backlogged buckets, weights 1 and 8");
        reg_write(REG_WEIGHTS_LO, 32'h0000_0070);
        reg_write(REG_AGE_LIMIT, 32'hFFFF);
        preload_two(16'h0A10, 4, 16'h0A11, 8);
        heavy_left = 0;
        foreach (model.batches[index]) begin
            heavy_left += int'(model.batches[index].texture == 16'h0A11);
        end
        rounds = 0;
        heavy_between = -1;
        foreach (model.batches[index]) begin
            if (model.batches[index].texture == 16'h0A11) begin
                heavy_left--;
                if (heavy_between >= 0) begin
                    heavy_between++;
                end
            end else if (index >= 4) begin
                if (heavy_between >= 0 && heavy_left > 0) begin
                    rounds++;
                    if (heavy_between != 8) begin
                        fail($sformatf("weights: %0d batches of weight 8 between two of weight 1", heavy_between));
                    end
                end
                heavy_between = 0;
            end
        end
        $display("weights: %0d rounds of eight batches against one", rounds);
        if (rounds == 0) begin
            fail("weights: no round with both buckets backlogged");
        end

        enter_phase("weights: aging against a weight-16 bucket");
        reg_write(REG_WEIGHTS_LO, 32'h0000_00F0);
        for (int limit = 0; limit < 2; limit++) begin
            reg_write(REG_AGE_LIMIT, limit == 0 ? 32'd40 : 32'hFFFF);
            preload_two(16'h0B10, 2, 16'h0B11, 10);
            heavy_left = 0;
            foreach (model.batches[index]) begin
                heavy_left += int'(model.batches[index].texture == 16'h0B11);
            end
            last_end = model.batches.size() != 0 ? model.batches[0].first_cycle : 0;
            worst_gap = 0;
            heavy_between = -1;
            foreach (model.batches[index]) begin
                if (model.batches[index].texture == 16'h0B11) begin
                    heavy_left--;
                end else begin
                    if (heavy_between < 0) begin
                        heavy_between = index;
                    end
                    if (heavy_left > 0 && model.batches[index].first_cycle - last_end > worst_gap) begin
                        worst_gap = model.batches[index].first_cycle - last_end;
                    end
                    last_end = model.batches[index].last_cycle;
                end
            end
            $display("weights: age limit %0d, %0d batches of weight 16 first, longest wait of the weight-1 bucket %0d cycles",
                model.age_limit, heavy_between, worst_gap);
            if (limit == 0 && worst_gap > 40 + 16) begin
                fail($sformatf("weights: a bucket waited %0d cycles with AGE_LIMIT 40", worst_gap));
            end
            if (limit == 1 && (heavy_between < 12 || heavy_between > 21)) begin
                fail($sformatf("weights: %0d batches of weight 16 before the first of weight 1", heavy_between));
            end
        end
        model.batches.delete();

        test_backlog();

        enter_phase("weights: workload with mixed weights (R5)");
        reg_write(REG_AGE_LIMIT, 32'd256);
        reg_write(REG_WEIGHTS_LO, 32'hF0A3_5C17);
        reg_write(REG_WEIGHTS_HI, 32'h2E4B_0D96);
        resolve.source.auto_tiles = 1'b1;
        resolve.source.textures_per_tile = 4;
        resolve.source.texture_pool = 16;
        texture_unit.latency_min = 8;
        texture_unit.latency_max = 20;
        wait_core(500);
        measured_cycles = 0;
        measured_samples = 0;
        measured_records = 0;
        measuring = 1'b1;
        wait_core(1500);
        measuring = 1'b0;
        drain_rate = real'(measured_samples) / real'(measured_cycles);
        $display("weights: %.3f samples a cycle with mixed weights", drain_rate);
        if (drain_rate < 3.9) begin
            fail($sformatf("weights: drain fell to %.3f samples a cycle with mixed weights", drain_rate));
        end
        finish_traffic("weights");
    endtask

    // Start every partner on background traffic with backpressure
    task automatic start_mixed_traffic();
        resolve.source.auto_tiles = 1'b1;
        resolve.source.random_lanes = 1'b1;
        resolve.source.random_quad_order = 1'b1;
        resolve.source.gap_percent = 10;
        resolve.source.textures_per_tile = 4;
        resolve.source.texture_pool = 8;
        texture_unit.ready_policy = READY_RANDOM;
        texture_unit.ready_percent = 60;
        texture_unit.latency_min = 3;
        texture_unit.latency_max = 25;
        texture_unit.gap_percent = 10;
        tile_consumer.ready_policy = READY_RANDOM;
        tile_consumer.ready_percent = 70;
        spill_store.ready_policy = READY_RANDOM;
        spill_store.ready_percent = 60;
        spill_store.residency = 10;
    endtask

    // Queue a beat so that resolve drives it in the first cycle after a core reset
    task automatic first_beat_after_core_reset();
        int slot;
        @(posedge core_partner_rst_n);
        slot = resolve.source.take_credit();
        directed_slot = slot;
        directed_quad = 1;
        resolve.source.queue_quad(slot, 0, 16'h0C00, 4'b1111);
    endtask

    // Read in the first AXI cycle after the AXI domain leaves reset
    task automatic first_read_after_axi_reset();
        logic [31:0] data;
        @(posedge axi_partner_rst_n);
        reg_read(REG_ID, data);
    endtask

    // Wait until no control word is on its way to the sensor
    task automatic wait_busy_clear();
        logic [31:0] status;
        int tries;
        status = 32'h4;
        for (tries = 0; tries < 200 && status[STATUS_SENSOR_BUSY]; tries++) begin
            reg_read(REG_STATUS, status);
        end
        if (status[STATUS_SENSOR_BUSY]) begin
            fail("STATUS.sensor_busy never cleared");
        end
    endtask

    // Accesses to the core registers while the core is in reset
    task automatic access_during_core_reset();
        logic [31:0] data;
        while (!core_must_be_low) begin
            @(posedge clk_axi);
        end
        reg_read(REG_RECORDS_IN, data);
        reg_read(REG_STATUS, data);
        reg_read(REG_SENSOR_CODES, data);
        reg_write(REG_TILES_OUT, 32'h1234_5678);
        reg_read(REG_WATER_MARKS, data);
    endtask

    // Core reset alone in mid-traffic, partners reset with it
    task automatic test_reset_core();
        enter_phase("reset_core: registers programmed, traffic on every port");
        reg_write(REG_WATER_MARKS, 32'h0050_0040);
        reg_write(REG_AGE_LIMIT, 32'd90);
        reg_write(REG_WEIGHTS_LO, 32'h1234_5678);
        sensor_stimulus_pkg::temp_code = 10'd700;
        sensor_control(7'b0110011);
        reg_write(REG_TEMP_LIMIT, 32'd500);
        settle_codes(1'b1);
        start_mixed_traffic();
        for (int round = 0; round < 3; round++) begin
            int length;
            wait_core(500 + 97 * round);

            // Reset once while ingest is stalled with a beat waiting at the port
            if (round == 1) begin
                int stalled;
                longint start;
                int slot;
                int quad;
                finish_traffic("reset_core, before a stalled reset");
                texture_unit.ready_policy = READY_HELD_LOW;
                for (int index = 0; index < 64; index++) begin
                    claim_quad(slot, quad);
                    resolve.source.queue_quad(slot, quad, 16'h1100 + 16'(index), 4'b1111);
                end
                stalled = 0;
                start = longint'(core_cycle);
                while (stalled < 20 && longint'(core_cycle) - start < 4000) begin
                    wait_core(1);
                    stalled = (in_valid === 1'b1 && in_ready === 1'b0) ? stalled + 1 : 0;
                end
                if (stalled < 20) begin
                    fail("reset_core: ingest never stalled with smp_ready low");
                end
            end
            #(period_ns * (0.15 + 0.2 * round));
            length = core_reset_cycles + 13 * round;
            $display("reset_core: core reset for %0d cycles at cycle %0d, %0d records in flight",
                length, core_cycle, model.records_queued() + model.records_spilled() + model.records_at_texture_unit());
            model.throttle_possible = 1'b1;
            model.throttle_required = 1'b0;
            fork
                pulse_reset("core", length);
                access_during_core_reset();
                first_beat_after_core_reset();
            join
            while (!core_live) begin
                @(posedge clk_core);
            end
            begin
                logic [31:0] data;
                reg_read(REG_RECORDS_IN, data);
                reg_read(REG_SENSOR_CODES, data);
            end
            release_directed_slot();
            start_mixed_traffic();
            if (round == 0) begin
                settle_codes(1'b1);
            end else if (round == 1) begin
                sensor_control(7'b0110010);
                model.throttle_possible = 1'b1;
            end
        end
        reg_expect(REG_SENSOR_CODES, 32'd0, 32'hFFFF_FFFF);
        model.throttle_possible = 1'b0;
        reg_expect(REG_STATUS, 32'd0, 32'h0000_0009);
        sensor_control(7'b0110011);
        settle_codes(1'b1);
        reg_expect(REG_WATER_MARKS, 32'h0050_0040, 32'hFFFF_FFFF);
        reg_expect(REG_AGE_LIMIT, 32'd90, 32'hFFFF_FFFF);
        reg_expect(REG_WEIGHTS_LO, 32'h1234_5678, 32'hFFFF_FFFF);
        wait_core(300);
        finish_traffic("reset_core");
    endtask

    // AXI reset alone, core traffic goes on
    task automatic test_reset_axi();
        enter_phase("reset_axi: throttled by TEMP_LIMIT, traffic on every port");
        sensor_stimulus_pkg::temp_code = 10'd700;
        sensor_control(7'b1010101);
        reg_write(REG_TEMP_LIMIT, 32'd500);
        settle_codes(1'b1);
        start_mixed_traffic();
        for (int round = 0; round < 3; round++) begin
            int length;
            logic [1:0] response;
            longint first_cycle;
            longint last_cycle;
            bit aborted;
            reg_write(REG_WATER_MARKS, 32'h0050_0040);
            reg_write(REG_WEIGHTS_HI, 32'hABCD_EF01);
            reg_write(REG_TEMP_LIMIT, 32'd500);
            sensor_control(7'b1010101);
            settle_codes(1'b1);
            wait_core(300);
            length = axi_reset_cycles + 5 * round;
            $display("reset_axi: AXI reset for %0d cycles at cycle %0d", length, core_cycle);
            model.throttle_possible = 1'b1;
            model.throttle_required = 1'b0;
            axi.skew_max = 6;
            fork
                axi.write(REG_AGE_LIMIT, 32'd77, 4'hF, response, first_cycle, last_cycle, aborted);
                begin
                    @(posedge clk_axi);
                    #(period_ns * (0.4 + 0.5 * round));
                    pulse_reset("axi", length);
                end
                begin
                    first_read_after_axi_reset();
                    reg_expect(REG_STATUS, 32'h0000_0004, 32'h0000_0004);
                end
            join
            axi.skew_max = 0;
            check_reset_values(1'b0);
            wait_busy_clear();
            wait_core(60);
            model.throttle_possible = 1'b0;
            reg_expect(REG_STATUS, 32'd0, 32'h0000_0005);
            begin
                logic [31:0] held_codes;
                reg_read(REG_SENSOR_CODES, held_codes);
                sensor_stimulus_pkg::temp_code = sensor_stimulus_pkg::temp_code + 10'd3;
                wait_sensor(25);
                reg_expect(REG_SENSOR_CODES, held_codes, 32'hFFFF_FFFF);
            end
        end
        wait_core(300);
        finish_traffic("reset_axi");
    endtask

    // Sensor reset alone, swept over a control transfer, throttle stops until new codes arrive
    task automatic test_reset_sensor();
        enter_phase("reset_sensor: throttled, traffic on every port");
        sensor_stimulus_pkg::temp_code = 10'd700;
        sensor_control(7'b0011001);
        reg_write(REG_TEMP_LIMIT, 32'd500);
        settle_codes(1'b1);
        start_mixed_traffic();
        texture_unit.ready_policy = READY_ALWAYS;
        for (int round = 0; round < 6; round++) begin
            int length;
            real delay;
            longint wide_before;
            longint write_start;
            logic [6:0] word;
            wait_core(250);
            word = 7'h31 + 7'(2 * round);
            length = round == 0 ? sensor_reset_cycles : sensor_reset_cycles + 2 + 3 * round;
            delay = sensor_period_ns / 10.0 * 7.3 * real'(round);
            $display("reset_sensor: sensor reset for %0d sensor cycles, %.1f ns into a control transfer, at cycle %0d",
                length, delay, core_cycle);
            model.throttle_possible = 1'b1;
            model.throttle_required = 1'b0;
            wide_before = wide_beats;
            fork
                reg_write(REG_SENSOR_CONTROL, {25'd0, word ^ 7'b0000110});
                begin
                    #(delay);
                    pulse_reset("sensor", length);
                end
                begin
                    #(delay);
                    repeat (4) @(posedge clk_sensor);
                    #(period_ns * 1.5);
                    reg_expect(REG_STATUS, 32'd0, 32'h0000_0004);
                    write_start = longint'(core_cycle);
                    reg_write(REG_SENSOR_CONTROL, {25'd0, word});
                    if (longint'(core_cycle) - write_start > 24) begin
                        fail($sformatf("reset_sensor: SENSOR_CONTROL write took %0d cycles with the sensor in reset",
                            longint'(core_cycle) - write_start));
                    end
                    settle_codes(1'b0);
                    model.throttle_possible = 1'b1;
                end
            join
            if (length >= 12 && wide_beats == wide_before) begin
                fail("reset_sensor: the drain stayed throttled with the codes invalid");
            end
            sensor_control(word);
            settle_codes(1'b1);
        end

        // Reset the sensor with no control write, so that only its request on
        // leaving reset can bring EN and TRIM back
        enter_phase("reset_sensor: sensor reset with no control write");
        for (int round = 0; round < 2; round++) begin
            sensor_control(7'b0101101 + 7'(4 * round));
            settle_codes(1'b1);
            model.throttle_possible = 1'b1;
            model.throttle_required = 1'b0;
            pulse_reset("sensor", sensor_reset_cycles + 3 * round);
            while (!sensor_live) begin
                @(posedge clk_core);
            end
            settle_codes(1'b1);
        end
        wait_core(200);
        finish_traffic("reset_sensor");
    endtask

    // Resets at their minimum lengths, alone and together, swept over the handshakes
    task automatic test_reset_min();
        logic [31:0] data;
        string kinds [4] = '{"sensor", "axi", "core", "all"};
        enter_phase("reset_min: minimum lengths, swept across the sensor handshakes");
        sensor_stimulus_pkg::temp_code = 10'd700;
        sensor_control(7'b0000011);
        reg_write(REG_TEMP_LIMIT, 32'd500);
        settle_codes(1'b1);
        for (int step = 0; step < 32; step++) begin
            string kind;
            real delay;
            logic [6:0] word;
            kind = kinds[step % 4];
            delay = sensor_period_ns / 10.0 * 1.45 * real'(step);
            word = 7'(step * 2 + 1);
            if (step % 5 == 2) begin
                sensor_stretch_ns = sensor_period_ns / 10.0 * 0.37 * real'(step % 7);
            end
            model.throttle_possible = 1'b1;
            model.throttle_required = 1'b0;
            fork
                reg_write(REG_SENSOR_CONTROL, {25'd0, word});
                begin
                    #(delay);
                    fork
                        if (kind == "core" || kind == "all") pulse_reset("core", core_reset_cycles);
                        if (kind == "axi" || kind == "all") pulse_reset("axi", axi_reset_cycles);
                        if (kind == "sensor" || kind == "all") pulse_reset("sensor", sensor_reset_cycles);
                        if (kind == "core" || kind == "all") first_beat_after_core_reset();
                        if (kind == "axi" || kind == "all") first_read_after_axi_reset();
                    join
                end
            join
            while (!core_live || !axi_live || !sensor_live) begin
                @(posedge clk_core);
            end
            if (kind == "axi" || kind == "all") begin
                check_reset_values(1'b0);
                word = 7'b0000011;
            end
            release_directed_slot();
            sensor_control(word | 7'b1);
            reg_write(REG_TEMP_LIMIT, 32'd500);
            settle_codes(1'b1);
            wait_quiet(10);
            $display("reset_min: step %0d, %s reset %.1f ns into a control transfer, recovered at cycle %0d",
                step, kind, delay, core_cycle);
        end
        finish_traffic("reset_min");
    endtask

    // Link write buffer phase: pixels taken lane by lane from slots of its own
    int link_open [$];
    int link_next_quad [NUM_SLOTS][NUM_LANES];

    task automatic link_pixel(input int lane, output int slot, output int quad);
        foreach (link_open[index]) begin
            if (link_next_quad[link_open[index]][lane] < QUADS_PER_TILE) begin
                slot = link_open[index];
                quad = link_next_quad[slot][lane];
                link_next_quad[slot][lane]++;
                return;
            end
        end
        while (resolve.credits_held() == 0) begin
            wait_core(4);
        end
        slot = resolve.source.take_credit();
        link_open.push_back(slot);
        for (int other = 0; other < NUM_LANES; other++) begin
            link_next_quad[slot][other] = 0;
        end
        quad = 0;
        link_next_quad[slot][lane] = 1;
    endtask

    // Send the unused pixels of the open slots, so that their tiles complete
    function automatic void link_release_slots();
        foreach (link_open[index]) begin
            resolve.source.queue_rest(link_open[index], filler_texture);
        end
        link_open.delete();
    endfunction

    // Build a backlog of a few textures in turn with smp_ready low, then
    // stream more beats of them while the drain catches up. Lists then cross
    // onto pages whose links were written a cycle or two before, in the same
    // link words as the pages being filled.
    task automatic link_scenario(input logic [15:0] base, input int textures, input logic [3:0] mask,
                                 input int backlog, input int streamed);
        texture_unit.ready_policy = READY_HELD_LOW;
        for (int beat = 0; beat < backlog + streamed; beat++) begin
            logic [255:0] records;
            if (beat == backlog) begin
                while (resolve.busy()) begin
                    wait_core(1);
                end
                wait_core(2);
                texture_unit.ready_policy = READY_ALWAYS;
            end
            records = '0;
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                if (mask[lane]) begin
                    int slot;
                    int quad;
                    link_pixel(lane, slot, quad);
                    records[64 * lane +: 64] = resolve.source.make_record(base + 16'(beat % textures), slot, quad);
                end
            end
            resolve.source.queue_beat(mask, records);
        end
        wait_quiet(12);
        if (link_open.size() > 3) begin
            link_release_slots();
            wait_quiet(8);
        end
    endtask

    // Reads that meet buffered and incoming writes of their word, in
    // several lane patterns. With the probe bound, every lane of every pattern
    // must see a read and a write of one word in one cycle, a read of a word
    // whose write waits in the buffer, a forwarded pointer and a merge.
    task automatic test_link_buffer();
        logic [3:0] patterns [11] = '{4'b1111, 4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100,
                                      4'b0101, 4'b1010, 4'b0111, 4'b1110};
        int settings [8][3] = '{'{2, 12, 64}, '{2, 16, 24}, '{3, 14, 24}, '{3, 16, 24},
                                '{4, 20, 24}, '{5, 15, 24}, '{6, 16, 24}, '{7, 18, 24}};
        enter_phase("link buffer: reads meeting buffered and incoming writes of their word");
        release_directed_slot();
        wait_quiet(10);
        foreach (patterns[pattern]) begin
            longint start_counts [LINK_EVENTS][NUM_LANES];
            string counts;
            start_counts = probe_link_count;
            for (int index = 0; index < 8; index++) begin
                link_scenario(16'h3000 + 16'(256 * pattern + 16 * index), settings[index][0], patterns[pattern],
                    settings[index][1], settings[index][2]);
            end
            if (probe_links == 0) begin
                $display("link buffer: lanes %b done, events not counted in this build", patterns[pattern]);
                continue;
            end

            // Report the cycles of each case by lane, and require each in every lane used
            counts = "";
            foreach (link_required[required]) begin
                counts = {counts, $sformatf(", %s", link_event_name(link_required[required]))};
                for (int lane = 0; lane < NUM_LANES; lane++) begin
                    longint cycles;
                    cycles = probe_link_count[link_required[required]][lane]
                        - start_counts[link_required[required]][lane];
                    counts = {counts, $sformatf(" %0d", cycles)};
                    if (patterns[pattern][lane] && cycles == 0) begin
                        fail($sformatf("link buffer: lanes %b, no %s in lane %0d", patterns[pattern],
                            link_event_name(link_required[required]), lane));
                    end
                end
            end
            $display("link buffer: lanes %b, cycles by lane%s", patterns[pattern], counts);
        end
        link_release_slots();
        finish_traffic("link buffer");
    endtask

    // Link write buffer events of the whole run, from the RTL probe
    function automatic void report_link_buffer();
        if (probe_links == 0) begin
            $display("link buffer: no probe in this build, not counted");
            return;
        end
        for (int event_index = 0; event_index < LINK_EVENTS; event_index++) begin
            $display("link buffer: %-27s %6d %6d %6d %6d (lanes 0 to 3)", link_event_name(event_index),
                probe_link_count[event_index][0], probe_link_count[event_index][1],
                probe_link_count[event_index][2], probe_link_count[event_index][3]);
        end
    endfunction

    // Pick the run from the plusargs
    initial begin
        model = new();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("sensor_period_ns=%f", sensor_period_ns));
        void'($value$plusargs("seed=%d", seed));
        probes_bound = $test$plusargs("probes");
        void'($urandom(seed));
        sensor_offset_ns = sensor_period_ns / 10.0 * (0.37 + real'(test_name.len() % 9) + 0.11 * real'(seed % 7));
        core_reset_cycles = reset_cycles(period_ns, sensor_period_ns);
        axi_reset_cycles = reset_cycles(2.0 * period_ns, 0.0);
        sensor_reset_cycles = reset_cycles(sensor_period_ns, 0.0);
        sensor_stimulus_pkg::temp_code = 10'd300;
        sensor_stimulus_pkg::volt_code = 8'd150;
        $display("test %s: clk_core %.2f ns, clk_axi %.2f ns, clk_sensor %.2f ns from %.2f ns, seed %0d",
            test_name, period_ns, 2.0 * period_ns, sensor_period_ns, sensor_offset_ns, seed);
        if (test_name == "reset_min") begin
            $display("reset_min: minimum lengths %0d clk_core, %0d clk_axi and %0d clk_sensor cycles",
                core_reset_cycles, axi_reset_cycles, sensor_reset_cycles);
            power_up(core_reset_cycles, axi_reset_cycles, sensor_reset_cycles);
        end else begin
            power_up(44, 10, 9);
        end
        $display("%s: out of reset at cycle %0d", test_name, core_cycle);
        drain_phase = test_name;
        test_started = 1'b1;
        if (!known_test(test_name)) begin
            fail($sformatf("no test named %s", test_name));
            test_finished = 1'b1;
        end
        wait (test_finished);
        wait_core(20);
        if (probes_bound && probe_gates != 20) begin
            fail($sformatf("clock gates: %0d register files found, 20 expected", probe_gates));
        end
        if (probe_gates == 0) begin
            $display("clock gates: no probes in this build, check not run");
        end else begin
            $display("clock gates: %0d register-file clocks checked over %0d cycles, %0d pulses each with a read or a write, closed in the other %0d gate-cycles",
                probe_gates, probe_gate_cycles, probe_gate_pulses, 64'(probe_gates) * probe_gate_cycles - probe_gate_pulses);
        end
        report_link_buffer();
        $display("idle check: %0d cycles with smp_ready high and a record due, %0d of them idle, the first in cycle %0d",
            idle_checked, idle_failed, idle_first);
        if (idle_failed > 3) begin
            fail($sformatf("smp: %0d idle cycles in all with a record due", idle_failed));
        end
        if (error_count == 0) begin
            $display("%s: %0d cycles, %0d records, %0d samples, %0d spilled", test_name, core_cycle,
                total_records, total_samples, total_spilled);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", error_count);
        end
        $finish;
    end

    function automatic bit known_test(string name);
        case (name)
            "workload", "latency", "backpressure", "buckets", "spill", "throttle", "registers",
            "weights", "reset_core", "reset_axi", "reset_sensor", "reset_min", "backlog", "link_buffer",
            "close_key", "spill_whole": return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    // Each run has a process of its own, which keeps the generated code of
    // one process small
    initial begin
        wait (test_started);
        if (test_name == "workload") begin
            test_workload();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "latency") begin
            test_latency();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "backpressure") begin
            test_backpressure();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "buckets") begin
            test_buckets();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "spill") begin
            test_spill();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "throttle") begin
            test_throttle();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "registers") begin
            test_registers();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "weights") begin
            test_weights();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "reset_core") begin
            test_reset_core();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "reset_axi") begin
            test_reset_axi();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "reset_sensor") begin
            test_reset_sensor();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "reset_min") begin
            test_reset_min();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "backlog") begin
            test_backlog();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "link_buffer") begin
            test_link_buffer();
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "close_key") begin
            test_close_key();
            release_directed_slot();
            finish_traffic("close key");
            test_finished = 1'b1;
        end
    end

    initial begin
        wait (test_started);
        if (test_name == "spill_whole") begin
            test_spill_whole();
            test_finished = 1'b1;
        end
    end

    // Watchdog on run length and on progress
    initial begin
        forever begin
            @(posedge clk_core);
            if (core_cycle > 64'(timeout_cycles)) begin
                error_limit = 1;
                fail($sformatf("watchdog: still running after %0d cycles", timeout_cycles));
            end
            if (core_live && model != null && !model.idle() && longint'(core_cycle) - last_progress > 5000) begin
                error_limit = 1;
                fail($sformatf("watchdog: no transfer for 5000 cycles: %s", traffic_state()));
            end
        end
    end

endmodule
