--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -394,7 +394,7 @@
       irq_q <= 1'b0;
     end else begin
       if (write_irq_status) begin
-        irq_status_q <= (irq_status_q & ~xfer_q[5:0]) | irq_set;
+        irq_status_q <= (irq_status_q & ~{1'b0, xfer_q[4:0]}) | irq_set;
       end else begin
         irq_status_q <= irq_status_q | irq_set;
       end
