--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -278,7 +278,7 @@
         4'h9: read_value = {37'd0, bist_fail_map, 13'd0,
                             bist_done && (bist_fail_map == 11'd0), bist_done, bist_running};
         4'hA: read_value = {56'd0, block_cycles_q};
-        4'hB: read_value = {62'd0, epoch_low_q, irq_low_q};
+        4'hB: read_value = {62'd0, 1'b0, irq_low_q};
         default: read_value = '0;
       endcase
     end
