--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -643,7 +643,7 @@
 
   // The polarity is applied after the pin register, so that TRACK_RESET,
   // which clears the register, leaves EPOCH at its inactive level.
-  assign epoch = epoch_pin ^ epoch_low;
+  assign epoch = epoch_pin ^ (epoch_low && track_rst_n);
 
   // memory BIST
   mbist_ctrl u_mbist_ctrl (
