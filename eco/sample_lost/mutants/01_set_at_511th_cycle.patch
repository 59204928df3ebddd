--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -372,7 +372,7 @@
   // Count the cycles without a block arrival while capture is enabled. The
   // count stops at 512, so that one stop of the blocks sets SAMPLE_LOST once.
   assign capture_enabled = capture_en_q && !capture_reset_q;
-  assign sample_lost = capture_enabled && !block_arrival && (lost_count_q == 10'd511);
+  assign sample_lost = capture_enabled && !block_arrival && (lost_count_q == 10'd510);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
