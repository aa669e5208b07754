--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -316,7 +316,7 @@
     if (!fabric_rst_n) begin
       irq_status <= '0;
     end else begin
-      irq_status <= (write_irq_status ? irq_status & ~ahb_hwdata[3:0] : irq_status) | irq_events;
+      irq_status <= (write_irq_status ? irq_status & ~{1'b0, ahb_hwdata[2:0]} : irq_status) | irq_events;
     end
   end
 
