Add the probe that checks the spill choice against D0's pick and against batches open in D0 to D3,
which catches the spill chosen on the bucket that D0 picks in the same cycle, and that times each
episode's first beat from the last cycle with a lane below the low mark.

--- a/tb/sq_rtl_probes.sv
+++ b/tb/sq_rtl_probes.sv
@@ -371,6 +371,141 @@
 
 endmodule
 
+// Spill choices against batches open on the chosen bucket
+module spill_batch_check
+    import sq_bench_pkg::*;
+#(
+    parameter int NUM_BUCKETS = 32,
+    localparam int BUCKET_BITS = $clog2(NUM_BUCKETS)
+) (
+    input logic                        clk,
+    input logic                        rst_n,
+    input logic [2:0]                  spill_state,
+    input logic                        best_valid,
+    input logic [BUCKET_BITS-1:0]      best_bucket,
+    input logic                        best_busy,
+    input logic                        lane_recovered,
+    input logic [BUCKET_BITS-1:0]      spill_bucket,
+    input logic [NUM_BUCKETS-1:0]      picked,
+    input logic [1:0]                  queue_valid,
+    input logic [1:0][BUCKET_BITS-1:0] queue_bucket,
+    input logic                        sample_land,
+    input logic [BUCKET_BITS-1:0]      landing_bucket,
+    input logic [2:0]                  sample_full,
+    input logic [BUCKET_BITS-1:0]      sample_entry_bucket [3],
+    input logic [3:0][7:0]             available [NUM_BUCKETS],
+    input logic [3:0]                  low_lanes,
+    input logic                        spill_fire
+);
+
+    // The reference model takes a spill beat up to 64 cycles after a lane was below the
+    // low mark, so the first beat of an episode must come well inside that
+    localparam int FIRST_BEAT_CYCLES = 48;
+
+    localparam logic [2:0] IDLE = 3'd0;
+    localparam logic [2:0] CHOOSE = 3'd2;
+    localparam logic [2:0] MEASURE = 3'd3;
+    localparam logic [2:0] SIZE = 3'd4;
+    localparam logic [2:0] ACTIVE = 3'd5;
+
+    longint choices = 0;
+    longint episodes = 0;
+    longint restarts = 0;
+    longint recovered = 0;
+    longint races = 0;
+    longint open_episodes = 0;
+    longint open_cycles = 0;
+    longint low_age = 0;
+    longint first_beat_latest = 0;
+    bit     episode_open = 1'b0;
+    bit     first_beat_due = 1'b0;
+    string  where;
+
+    always @(posedge clk) begin
+        if (rst_n === 1'b1) begin
+
+            // Check that D0 does not pick the bucket in the cycle that the spill chooses it
+            if (spill_state == CHOOSE) begin
+                choices++;
+                if (best_valid && best_busy) begin
+                    restarts++;
+                end else if (best_valid && lane_recovered) begin
+                    recovered++;
+                end else if (best_valid) begin
+                    episodes++;
+                    episode_open = 1'b0;
+                    first_beat_due = 1'b1;
+                    if (picked[best_bucket]) begin
+                        races++;
+                        fail($sformatf("spill: D0 picks bucket %0d in cycle %0d, in which the spill chooses it (available %0d %0d %0d %0d)",
+                            best_bucket, bench_cycle, available[best_bucket][0], available[best_bucket][1],
+                            available[best_bucket][2], available[best_bucket][3]));
+                    end
+                end
+            end
+
+            // Check that no batch of the bucket is open in D0 to D3 while it is measured, sized or moved
+            if (spill_state == MEASURE || spill_state == SIZE || spill_state == ACTIVE) begin
+                where = "";
+                if (picked[spill_bucket]) begin
+                    where = {where, " D0"};
+                end
+                for (int entry = 0; entry < 2; entry++) begin
+                    if (queue_valid[entry] && queue_bucket[entry] == spill_bucket) begin
+                        where = {where, $sformatf(" D1 entry %0d", entry)};
+                    end
+                end
+                if (sample_land && landing_bucket == spill_bucket) begin
+                    where = {where, " D2"};
+                end
+                for (int entry = 0; entry < 3; entry++) begin
+                    if (sample_full[entry] && sample_entry_bucket[entry] == spill_bucket) begin
+                        where = {where, $sformatf(" D3 entry %0d", entry)};
+                    end
+                end
+                if (where != "") begin
+                    open_cycles++;
+                    if (!episode_open) begin
+                        episode_open = 1'b1;
+                        open_episodes++;
+                        fail($sformatf("spill: episode on bucket %0d in state %0d with a batch open in%s in cycle %0d",
+                            spill_bucket, spill_state, where, bench_cycle));
+                    end
+                end
+            end
+
+            // Check the first beat of each episode against the last cycle with a lane below the mark
+            low_age = (low_lanes != 4'b0000) ? 0 : low_age + 1;
+            if (spill_fire && first_beat_due) begin
+                first_beat_due = 1'b0;
+                if (low_age > first_beat_latest) begin
+                    first_beat_latest = low_age;
+                end
+                if (low_age > FIRST_BEAT_CYCLES) begin
+                    fail($sformatf("spill: first beat of the episode on bucket %0d in cycle %0d, %0d cycles after a lane was below the low mark",
+                        spill_bucket, bench_cycle, low_age));
+                end
+            end
+            if (spill_state == IDLE) begin
+                first_beat_due = 1'b0;
+            end
+        end else begin
+            episode_open = 1'b0;
+            first_beat_due = 1'b0;
+        end
+    end
+
+    final begin
+        $display("spill check: %0d choices, %0d episodes, %0d restarts on a busy bucket, %0d ended as recovered",
+            choices, episodes, restarts, recovered);
+        $display("spill check: %0d picks in the choice cycle, %0d episodes with a batch open (%0d cycles)",
+            races, open_episodes, open_cycles);
+        $display("spill check: first beats at most %0d cycles after a lane was below the low mark",
+            first_beat_latest);
+    end
+
+endmodule
+
 // Check the register-file clocks at the macro pins, which every build holds
 bind fakeregfile_128x64 regfile_clock_check u_clock_check (
     .rclk  (rclk),
@@ -462,6 +597,27 @@
     .available     (available)
 );
 
+bind drain_scheduler spill_batch_check #(.NUM_BUCKETS(NUM_BUCKETS)) u_spill_batch (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .spill_state        (spill_state),
+    .best_valid         (best_valid),
+    .best_bucket        (best_bucket),
+    .best_busy          (best_busy),
+    .lane_recovered     (lane_recovered),
+    .spill_bucket       (spill_bucket),
+    .picked             (picked),
+    .queue_valid        (queue_valid),
+    .queue_bucket       (queue_bucket),
+    .sample_land        (sample_land),
+    .landing_bucket     (landing_bucket),
+    .sample_full        (sample_full),
+    .sample_entry_bucket(sample_entry_bucket),
+    .available          (available),
+    .low_lanes          (low_lanes),
+    .spill_fire         (spill_fire)
+);
+
 // The top stays a module in the flattened RTL of the mutant runs too
 bind sample_queue port_reset_check u_port_reset_check (
     .clk             (clk_core),
