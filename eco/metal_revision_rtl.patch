--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -68,7 +68,7 @@
 
   // revision
   localparam logic [7:0] BASE_REVISION = 8'h13;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // pin synchronizers
   logic sck_sync;
