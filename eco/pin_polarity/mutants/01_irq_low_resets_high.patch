--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -414,7 +414,7 @@
   // pin polarity
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_low_q <= 1'b0;
+      irq_low_q <= 1'b1;
       epoch_low_q <= 1'b0;
     end else if (write_polarity) begin
       irq_low_q <= xfer_q[0];
