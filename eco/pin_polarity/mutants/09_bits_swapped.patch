--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -417,8 +417,8 @@
       irq_low_q <= 1'b0;
       epoch_low_q <= 1'b0;
     end else if (write_polarity) begin
-      irq_low_q <= xfer_q[0];
-      epoch_low_q <= xfer_q[1];
+      irq_low_q <= xfer_q[1];
+      epoch_low_q <= xfer_q[0];
     end
   end
 
