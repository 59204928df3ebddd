--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -407,7 +407,7 @@
       if (write_irq_enable) begin
         irq_enable_q <= xfer_q[5:0];
       end
-      irq_q <= (|(irq_status_q & irq_enable_q)) ^ irq_low_q;
+      irq_q <= |(irq_status_q & irq_enable_q);
     end
   end
 
