--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -401,7 +401,7 @@
       if (write_irq_enable) begin
         irq_enable_q <= xfer_q[5:0];
       end
-      irq_q <= |(irq_status_q & irq_enable_q);
+      irq_q <= |(irq_status_q[4:0] & irq_enable_q[4:0]);
     end
   end
 
