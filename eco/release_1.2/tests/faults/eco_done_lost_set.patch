deliberate test bug: DONE_LOST set fault, planted in the patched copy of the RTL
--- a/rtl/az_strip_ctrl.sv
+++ b/rtl/az_strip_ctrl.sv
@@ -197,7 +197,7 @@
 
   // A completion merged into STRIP_DONE, unless software cleared STRIP_DONE
   // on the same edge and so took the earlier one
-  assign done_lost = out_done & flags[0] & !clear_edge[0];
+  assign done_lost = out_done & flags[0];
   assign flag_set  = {done_lost, tlast_error, overrun, out_done};
 
   // A flag raised in the cycle of its clear stays set.
