--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -324,7 +324,7 @@
     if (!fabric_rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & {1'b1, irq_enable[2:0]});
     end
   end
 
