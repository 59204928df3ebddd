--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -385,6 +385,7 @@
   end
 
   // interrupt status, events win over a clear
+  // the sample-loss event takes bit 5
   assign irq_set = {sample_lost, ev_missed, bist_done_event, setup_dropped_q, ev_overrun, ev_results};
 
   always_ff @(posedge clk or negedge rst_n) begin
