--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -302,7 +302,7 @@
     end
   end
 
-  assign ready_event = status_busy_q && !status_busy;
+  assign ready_event = !status_busy_q && status_busy;
 
   // interrupt
   logic [3:0] irq_events;
