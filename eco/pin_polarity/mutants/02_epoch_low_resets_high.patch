--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -415,7 +415,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_low_q <= 1'b0;
-      epoch_low_q <= 1'b0;
+      epoch_low_q <= 1'b1;
     end else if (write_polarity) begin
       irq_low_q <= xfer_q[0];
       epoch_low_q <= xfer_q[1];
