--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -335,7 +335,7 @@
     registers[VERSION] = VERSION_VALUE;
     registers[CONFIG] = {config_abs_floor, config_rel_threshold, 5'd0, config_max_paths};
     registers[IRQ_STATUS] = {28'd0, irq_status};
-    registers[IRQ_ENABLE] = {28'd0, irq_enable};
+    registers[IRQ_ENABLE] = {27'd0, irq_enable[3], irq_enable};
     registers[STATUS] = {30'd0, config_dirty || config_carrying, core_in_reset};
     registers[FRAMES_IN] = frames_in;
     registers[FRAMES_BAD] = frames_bad;
