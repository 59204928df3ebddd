--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -377,7 +377,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_count_q <= '0;
-    end else if (!capture_enabled || block_arrival) begin
+    end else if (!capture_enabled) begin
       lost_count_q <= '0;
     end else if (!lost_count_q[9]) begin
       lost_count_q <= lost_count_q + 10'd1;
