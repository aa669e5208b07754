--- a/rtl/jade_regs.sv
+++ b/rtl/jade_regs.sv
@@ -140,7 +140,7 @@
         config_abs_floor <= ahb_hwdata[31:16];
       end
       if (write_irq_enable) begin
-        irq_enable <= ahb_hwdata[3:0];
+        irq_enable <= {1'b0, ahb_hwdata[2:0]};
       end
     end
   end
