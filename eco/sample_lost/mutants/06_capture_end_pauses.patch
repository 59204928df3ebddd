--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -378,7 +378,7 @@
     if (!rst_n) begin
       lost_count_q <= '0;
     end else if (!capture_enabled || block_arrival) begin
-      lost_count_q <= '0;
+      lost_count_q <= block_arrival ? '0 : lost_count_q;
     end else if (!lost_count_q[9]) begin
       lost_count_q <= lost_count_q + 10'd1;
     end
