--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -266,7 +266,7 @@
         4'h2: read_value = {16'd0, chan_enable_q};
         4'h3: read_value = {54'd0, epoch_blocks_q};
         4'h4: read_value = {32'd0, loop_gains_q};
-        4'h5: read_value = {58'd0, irq_status_q};
+        4'h5: read_value = {59'd0, irq_status_q[4:0]};
         4'h6: read_value = {58'd0, irq_enable_q};
         4'h7: read_value = {16'd0, host_epoch, 13'd0, halt_q, bist_running, host_bank};
         4'h8: read_value = {overrun_index, overrun_count};
