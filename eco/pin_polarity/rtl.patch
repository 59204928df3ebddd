--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -63,10 +63,11 @@
   output logic [63:0] setup_data,
   input  logic        setup_ready,
 
-  output logic        irq
+  output logic        irq,
+  output logic        epoch_low
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h4F53_4F59_0001_0000 | 64'(NUM_TAPS);
+  localparam logic [63:0] ID_VALUE = 64'h4F53_4F59_0002_0000 | 64'(NUM_TAPS);
 
   typedef enum logic [1:0] {
     IDLE,
@@ -115,6 +116,7 @@
   logic        write_irq_enable;
   logic        write_bist;
   logic        write_block_cycles;
+  logic        write_polarity;
 
   logic        capture_en_q;
   logic        freeze_q;
@@ -128,6 +130,8 @@
   logic [5:0]  irq_enable_q;
   logic [5:0]  irq_set;
   logic        irq_q;
+  logic        irq_low_q;
+  logic        epoch_low_q;
   logic        capture_enabled;
   logic        sample_lost;
   logic [9:0]  lost_count_q;
@@ -207,6 +211,7 @@
   assign write_irq_enable = decode && cmd_write_q && in_regs && (reg_index == 4'h6);
   assign write_bist = decode && cmd_write_q && in_regs && (reg_index == 4'h9);
   assign write_block_cycles = decode && cmd_write_q && in_regs && (reg_index == 4'hA);
+  assign write_polarity = decode && cmd_write_q && in_regs && (reg_index == 4'hB);
 
   // Window accesses are answered here while tracking is reset or halted,
   // because the engine behind them is then reset or has lost its memories.
@@ -273,6 +278,7 @@
         4'h9: read_value = {37'd0, bist_fail_map, 13'd0,
                             bist_done && (bist_fail_map == 11'd0), bist_done, bist_running};
         4'hA: read_value = {56'd0, block_cycles_q};
+        4'hB: read_value = {62'd0, epoch_low_q, irq_low_q};
         default: read_value = '0;
       endcase
     end
@@ -401,7 +407,18 @@
       if (write_irq_enable) begin
         irq_enable_q <= xfer_q[5:0];
       end
-      irq_q <= |(irq_status_q & irq_enable_q);
+      irq_q <= (|(irq_status_q & irq_enable_q)) ^ irq_low_q;
+    end
+  end
+
+  // pin polarity
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_low_q <= 1'b0;
+      epoch_low_q <= 1'b0;
+    end else if (write_polarity) begin
+      irq_low_q <= xfer_q[0];
+      epoch_low_q <= xfer_q[1];
     end
   end
 
@@ -525,6 +542,7 @@
   assign setup_data = setup_data_q;
 
   assign irq = irq_q;
+  assign epoch_low = epoch_low_q;
 
   // the engine answers only a request in flight
   assert property (@(posedge clk) disable iff (!rst_n) !host_done || (state_q == WAIT));
--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -66,6 +66,8 @@
   logic [31:0]  overrun_index;
   logic [47:0]  eff_enable;
   logic [9:0]   epoch_length;
+  logic         epoch_pin;
+  logic         epoch_low;
   logic [11:0]  lane_enable [4];
 
   // lanes
@@ -290,7 +292,7 @@
     .tag_apply(tag_apply),
     .enable(eff_enable),
     .epoch_length(epoch_length),
-    .epoch_pin(epoch)
+    .epoch_pin(epoch_pin)
   );
 
   // split the effective enables by lane, channel g = 4c + k
@@ -635,9 +637,14 @@
     .setup_kind(setup_kind),
     .setup_data(setup_data),
     .setup_ready(setup_ready),
-    .irq(irq)
+    .irq(irq),
+    .epoch_low(epoch_low)
   );
 
+  // The polarity is applied after the pin register, so that TRACK_RESET,
+  // which clears the register, leaves EPOCH at its inactive level.
+  assign epoch = epoch_pin ^ epoch_low;
+
   // memory BIST
   mbist_ctrl u_mbist_ctrl (
     .clk(core_clk),
