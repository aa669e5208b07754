--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -302,7 +302,12 @@
     end
   end
 
-  assign ready_event = status_busy_q && !status_busy;
+  // Raises READY from the state STATUS is about to take, one cycle early.
+  logic status_busy_next;
+
+  assign status_busy_next = write_config || core_in_reset || (config_dirty && !config_ready)
+                            || (config_ready ? config_dirty : config_carrying);
+  assign ready_event = status_busy && !status_busy_next;
 
   // interrupt
   logic [3:0] irq_events;
