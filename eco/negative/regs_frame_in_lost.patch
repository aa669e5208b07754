--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -309,7 +309,7 @@
   logic [3:0] irq_status;
 
   assign irq_events[3] = ready_event;
-  assign irq_events[2:0] = report_received ? {delta_frames_in != '0, delta_frames_bad != '0, delta_results_out != '0} : '0;
+  assign irq_events[2:0] = report_received ? {1'b0, delta_frames_bad != '0, delta_results_out != '0} : '0;
 
   // A new event wins over a write-one-to-clear in the same cycle.
   always_ff @(posedge fabric_clk) begin
