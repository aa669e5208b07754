--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -55,9 +55,9 @@
   localparam logic [15:0] MAPPED   = 16'b0011_0111_0111_1111;
   localparam logic [15:0] WRITABLE = 16'b0000_0000_0011_1100;
 
-  // "JADE" in ASCII, then major 1, minor 0 and the engine count
+  // "JADE" in ASCII, then major 1, minor 1 and the engine count
   localparam logic [31:0] ID_VALUE      = 32'h4A41_4445;
-  localparam logic [31:0] VERSION_VALUE = {8'd1, 8'd0, 8'd0, 8'(NUM_ENGINES)};
+  localparam logic [31:0] VERSION_VALUE = {8'd1, 8'd1, 8'd0, 8'(NUM_ENGINES)};
 
   localparam logic [2:0]  DEFAULT_MAX_PATHS     = 3'd4;
   localparam logic [7:0]  DEFAULT_REL_THRESHOLD = 8'h20;
@@ -108,7 +108,7 @@
   logic [2:0]  config_max_paths;
   logic [7:0]  config_rel_threshold;
   logic [15:0] config_abs_floor;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_enable;
   logic [2:0]  max_paths_written;
 
   jade_clock_gate u_settings_gate (
@@ -141,7 +141,7 @@
         config_abs_floor <= ahb_hwdata[31:16];
       end
       if (write_irq_enable) begin
-        irq_enable <= ahb_hwdata[2:0];
+        irq_enable <= ahb_hwdata[3:0];
       end
     end
   end
@@ -289,18 +289,38 @@
     end
   end
 
+  // STATUS leaving non-zero
+  // READY is raised in the cycle after STATUS reads zero again, so software
+  // that takes the interrupt finds the configuration held by the core.
+  logic status_busy;
+  logic status_busy_q;
+  logic ready_event;
+
+  assign status_busy = config_dirty || config_carrying || core_in_reset;
+
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      status_busy_q <= 1'b0;
+    end else begin
+      status_busy_q <= status_busy;
+    end
+  end
+
+  assign ready_event = status_busy_q && !status_busy;
+
   // interrupt
-  logic [2:0] irq_events;
-  logic [2:0] irq_status;
+  logic [3:0] irq_events;
+  logic [3:0] irq_status;
 
-  assign irq_events = report_received ? {delta_frames_in != '0, delta_frames_bad != '0, delta_results_out != '0} : '0;
+  assign irq_events[3] = ready_event;
+  assign irq_events[2:0] = report_received ? {delta_frames_in != '0, delta_frames_bad != '0, delta_results_out != '0} : '0;
 
   // A new event wins over a write-one-to-clear in the same cycle.
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_n) begin
       irq_status <= '0;
     end else begin
-      irq_status <= (write_irq_status ? irq_status & ~ahb_hwdata[2:0] : irq_status) | irq_events;
+      irq_status <= (write_irq_status ? irq_status & ~ahb_hwdata[3:0] : irq_status) | irq_events;
     end
   end
 
@@ -318,8 +338,8 @@
     registers[ID] = ID_VALUE;
     registers[VERSION] = VERSION_VALUE;
     registers[CONFIG] = {config_abs_floor, config_rel_threshold, 5'd0, config_max_paths};
-    registers[IRQ_STATUS] = {29'd0, irq_status};
-    registers[IRQ_ENABLE] = {29'd0, irq_enable};
+    registers[IRQ_STATUS] = {28'd0, irq_status};
+    registers[IRQ_ENABLE] = {28'd0, irq_enable};
     registers[STATUS] = {30'd0, config_dirty || config_carrying, core_in_reset};
     registers[FRAMES_IN] = frames_in;
     registers[FRAMES_BAD] = frames_bad;
