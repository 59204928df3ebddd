--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -399,7 +399,7 @@
         irq_status_q <= irq_status_q | irq_set;
       end
       if (write_irq_enable) begin
-        irq_enable_q <= xfer_q[5:0];
+        irq_enable_q <= {1'b0, xfer_q[4:0]};
       end
       irq_q <= |(irq_status_q & irq_enable_q);
     end
