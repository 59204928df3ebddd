--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -211,7 +211,7 @@
   assign write_irq_enable = decode && cmd_write_q && in_regs && (reg_index == 4'h6);
   assign write_bist = decode && cmd_write_q && in_regs && (reg_index == 4'h9);
   assign write_block_cycles = decode && cmd_write_q && in_regs && (reg_index == 4'hA);
-  assign write_polarity = decode && cmd_write_q && in_regs && (reg_index == 4'hB);
+  assign write_polarity = decode && cmd_write_q && in_regs && (reg_index == 4'h1);
 
   // Window accesses are answered here while tracking is reset or halted,
   // because the engine behind them is then reset or has lost its memories.
