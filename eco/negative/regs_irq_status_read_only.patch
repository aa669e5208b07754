--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -52,7 +52,7 @@
   localparam int MAX_TURNAROUND = 13;
 
   localparam logic [15:0] MAPPED   = 16'b0011_0111_0111_1111;
-  localparam logic [15:0] WRITABLE = 16'b0000_0000_0011_1100;
+  localparam logic [15:0] WRITABLE = 16'b0000_0000_0010_1100;
 
   // "JADE" in ASCII, then major 1, minor 1 and the engine count
   localparam logic [31:0] ID_VALUE      = 32'h4A41_4445;
