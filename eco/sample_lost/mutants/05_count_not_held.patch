--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -379,7 +379,7 @@
       lost_count_q <= '0;
     end else if (!capture_enabled || block_arrival) begin
       lost_count_q <= '0;
-    end else if (!lost_count_q[9]) begin
+    end else begin
       lost_count_q <= lost_count_q + 10'd1;
     end
   end
