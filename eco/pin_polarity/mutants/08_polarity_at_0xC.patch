--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -211,7 +211,7 @@
   assign write_irq_enable = decode && cmd_write_q && in_regs && (reg_index == 4'h6);
   assign write_bist = decode && cmd_write_q && in_regs && (reg_index == 4'h9);
   assign write_block_cycles = decode && cmd_write_q && in_regs && (reg_index == 4'hA);
-  assign write_polarity = decode && cmd_write_q && in_regs && (reg_index == 4'hB);
+  assign write_polarity = decode && cmd_write_q && in_regs && (reg_index == 4'hC);
 
   // Window accesses are answered here while tracking is reset or halted,
   // because the engine behind them is then reset or has lost its memories.
@@ -278,7 +278,7 @@
         4'h9: read_value = {37'd0, bist_fail_map, 13'd0,
                             bist_done && (bist_fail_map == 11'd0), bist_done, bist_running};
         4'hA: read_value = {56'd0, block_cycles_q};
-        4'hB: read_value = {62'd0, epoch_low_q, irq_low_q};
+        4'hC: read_value = {62'd0, epoch_low_q, irq_low_q};
         default: read_value = '0;
       endcase
     end
