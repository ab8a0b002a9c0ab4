Adds a probe that fails when a bucket is held from D0 while the spill scan runs.
Release 2.1's drain holds the scan's best bucket through the whole scan, and smp_* then idles if that bucket is the only one with records, with no spill beat to follow when the lane reaches the high-water mark by the choice.

--- a/tb/sq_rtl_probes.sv
+++ b/tb/sq_rtl_probes.sv
@@ -223,6 +223,42 @@
 
 endmodule
 
+// Buckets held from D0 while the spill scan runs
+module spill_hold_check
+    import sq_bench_pkg::*;
+#(
+    parameter int NUM_BUCKETS = 32
+) (
+    input logic                   clk,
+    input logic                   rst_n,
+    input logic [2:0]             spill_state,
+    input logic [NUM_BUCKETS-1:0] blocked,
+    input logic [NUM_BUCKETS-1:0] nonzero
+);
+
+    localparam logic [2:0] IDLE = 3'd0;
+    localparam logic [2:0] SCAN = 3'd1;
+
+    bit hold_allowed = 1'b0;
+    int holds = 0;
+
+    // The block follows the spill state a cycle late, so judge it by the state of the
+    // cycle before. A hold through the scan idles the drain when the held bucket is the
+    // only one with records, and no spill beat need follow, because the lane can reach
+    // the high mark by the choice.
+    always @(posedge clk) begin
+        if (rst_n === 1'b1 && blocked != '0 && !hold_allowed) begin
+            holds++;
+            if (holds <= 3) begin
+                fail($sformatf("drain: buckets %h held from D0 in cycle %0d while the spill scan runs, %s",
+                    blocked, bench_cycle, (blocked & nonzero) != '0 ? "with records" : "empty"));
+            end
+        end
+        hold_allowed = rst_n === 1'b1 && spill_state != IDLE && spill_state != SCAN;
+    end
+
+endmodule
+
 // Ingest beats into A1 in the order accepted, each with its lanes and records
 module ingest_order_check
     import sq_bench_pkg::*;
@@ -451,6 +487,14 @@
     .skid_record      (skid_record)
 );
 
+bind drain_scheduler spill_hold_check #(.NUM_BUCKETS(NUM_BUCKETS)) u_spill_hold (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .spill_state(spill_state),
+    .blocked    (blocked),
+    .nonzero    (nonzero)
+);
+
 bind drain_scheduler spill_empty_count #(.NUM_BUCKETS(NUM_BUCKETS)) u_spill_empty (
     .clk           (clk),
     .rst_n         (rst_n),
