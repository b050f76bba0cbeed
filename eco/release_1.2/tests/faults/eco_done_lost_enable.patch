deliberate test bug: DONE_LOST enable fault, planted in the patched copy of the RTL
--- a/rtl/az_axil_regs.sv
+++ b/rtl/az_axil_regs.sv
@@ -336,7 +336,7 @@
     if (!rst_n) begin
       s_axil_irq <= 1'b0;
     end else begin
-      s_axil_irq <= |(flags & irq_enable);
+      s_axil_irq <= |(flags & {1'b1, irq_enable[2:0]});
     end
   end
 
