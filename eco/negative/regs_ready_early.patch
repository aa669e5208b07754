--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -302,7 +302,8 @@
     end
   end
 
-  assign ready_event = status_busy_q && !status_busy;
+  // raised in the last cycle of CONFIG_PENDING, one cycle early
+  assign ready_event = config_carrying && config_ready && !config_dirty && !write_config && !core_in_reset;
 
   // interrupt
   logic [3:0] irq_events;
