deliberate test bug: DONE_LOST clear fault, planted in the patched copy of the RTL
--- a/rtl/az_strip_ctrl.sv
+++ b/rtl/az_strip_ctrl.sv
@@ -205,7 +205,7 @@
     if (!rst_n) begin
       flags <= '0;
     end else begin
-      flags <= flag_set | (flags & ~clear_edge);
+      flags <= flag_set | (flags & ~{clear_edge[0], clear_edge[2:0]});
     end
   end
 
