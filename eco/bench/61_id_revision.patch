Expects 0x5351_0002 in the ID register, the revision of the block with the TEMP_LIMIT fix.

--- a/tb/sq_bench_pkg.sv
+++ b/tb/sq_bench_pkg.sv
@@ -32,7 +32,7 @@
     localparam logic [11:0] REG_THROTTLE_CYCLES = 12'h058;
     localparam logic [11:0] REG_TAG_ERRORS      = 12'h05C;
 
-    localparam logic [31:0] ID_VALUE = 32'h5351_0001;
+    localparam logic [31:0] ID_VALUE = 32'h5351_0002;
 
     localparam logic [1:0] RESP_OKAY   = 2'd0;
     localparam logic [1:0] RESP_SLVERR = 2'd2;
