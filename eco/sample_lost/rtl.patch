--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -37,6 +37,7 @@
   input  logic [31:0] overrun_count,
   input  logic [31:0] overrun_index,
   input  logic        blk_issue,
+  input  logic        block_arrival,
   input  logic [31:0] lane_block_cycles,
 
   // BIST
@@ -123,10 +124,13 @@
   logic [47:0] chan_enable_q;
   logic [9:0]  epoch_blocks_q;
   logic [31:0] loop_gains_q;
-  logic [4:0]  irq_status_q;
-  logic [4:0]  irq_enable_q;
-  logic [4:0]  irq_set;
+  logic [5:0]  irq_status_q;
+  logic [5:0]  irq_enable_q;
+  logic [5:0]  irq_set;
   logic        irq_q;
+  logic        capture_enabled;
+  logic        sample_lost;
+  logic [9:0]  lost_count_q;
   logic        bist_start_q;
   logic        setup_dropped_q;
   logic        chan_clk;
@@ -262,8 +266,8 @@
         4'h2: read_value = {16'd0, chan_enable_q};
         4'h3: read_value = {54'd0, epoch_blocks_q};
         4'h4: read_value = {32'd0, loop_gains_q};
-        4'h5: read_value = {59'd0, irq_status_q};
-        4'h6: read_value = {59'd0, irq_enable_q};
+        4'h5: read_value = {58'd0, irq_status_q};
+        4'h6: read_value = {58'd0, irq_enable_q};
         4'h7: read_value = {16'd0, host_epoch, 13'd0, halt_q, bist_running, host_bank};
         4'h8: read_value = {overrun_index, overrun_count};
         4'h9: read_value = {37'd0, bist_fail_map, 13'd0,
@@ -365,8 +369,23 @@
     end
   end
 
+  // Count the cycles without a block arrival while capture is enabled. The
+  // count stops at 512, so that one stop of the blocks sets SAMPLE_LOST once.
+  assign capture_enabled = capture_en_q && !capture_reset_q;
+  assign sample_lost = capture_enabled && !block_arrival && (lost_count_q == 10'd511);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_count_q <= '0;
+    end else if (!capture_enabled || block_arrival) begin
+      lost_count_q <= '0;
+    end else if (!lost_count_q[9]) begin
+      lost_count_q <= lost_count_q + 10'd1;
+    end
+  end
+
   // interrupt status, events win over a clear
-  assign irq_set = {ev_missed, bist_done_event, setup_dropped_q, ev_overrun, ev_results};
+  assign irq_set = {sample_lost, ev_missed, bist_done_event, setup_dropped_q, ev_overrun, ev_results};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -375,12 +394,12 @@
       irq_q <= 1'b0;
     end else begin
       if (write_irq_status) begin
-        irq_status_q <= (irq_status_q & ~xfer_q[4:0]) | irq_set;
+        irq_status_q <= (irq_status_q & ~xfer_q[5:0]) | irq_set;
       end else begin
         irq_status_q <= irq_status_q | irq_set;
       end
       if (write_irq_enable) begin
-        irq_enable_q <= xfer_q[4:0];
+        irq_enable_q <= xfer_q[5:0];
       end
       irq_q <= |(irq_status_q & irq_enable_q);
     end
--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -616,6 +616,7 @@
     .overrun_count(overrun_count),
     .overrun_index(overrun_index),
     .blk_issue(issue),
+    .block_arrival(rx_valid),
     .lane_block_cycles(lane_block_cycles),
     .bist_start(bist_start),
     .bist_running(bist_running),
