Raises the ID register to 0x5351_0002, so that software can tell the block with the TEMP_LIMIT fix from release 2.1.

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -65,7 +65,7 @@
 
     localparam logic [1:0]  RESPONSE_OKAY = 2'd0;
     localparam logic [1:0]  RESPONSE_SLVERR = 2'd2;
-    localparam logic [31:0] BLOCK_ID = 32'h5351_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h5351_0002;
 
     // word addresses
     localparam logic [9:0] ADDRESS_ID = 10'h000;
