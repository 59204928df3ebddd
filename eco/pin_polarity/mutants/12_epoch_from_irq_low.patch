--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -542,7 +542,7 @@
   assign setup_data = setup_data_q;
 
   assign irq = irq_q;
-  assign epoch_low = epoch_low_q;
+  assign epoch_low = irq_low_q;
 
   // the engine answers only a request in flight
   assert property (@(posedge clk) disable iff (!rst_n) !host_done || (state_q == WAIT));
