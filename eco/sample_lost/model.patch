--- a/model/corr_model_pkg.sv
+++ b/model/corr_model_pkg.sv
@@ -33,6 +33,13 @@
   localparam int IRQ_SETUP_DROPPED = 2;
   localparam int IRQ_BIST_DONE     = 3;
   localparam int IRQ_EPOCH_MISSED  = 4;
+  localparam int IRQ_SAMPLE_LOST   = 5;
+
+  // Sample-loss watch. A block's arrival strobe leaves the count at 0 at the
+  // 4th or 5th CORE_CLK edge after the SAMPLE_CLK edge that moves its toggle.
+  localparam int SAMPLE_LOST_CYCLES = 512;
+  localparam int ARRIVAL_EDGE_FIRST = 4;
+  localparam int ARRIVAL_EDGE_LAST  = 5;
 
   localparam bit [63:0] ID_BASE = 64'h4F53_4F59_0001_0000;
   localparam bit [63:0] LOOP_GAINS_RESET = 64'd10894 << 16;
@@ -130,6 +137,12 @@
     return failures;
   endfunction
 
+  // count of the sample-loss watch after one CORE_CLK edge, by the first rule that applies
+  function automatic int watch_step(int count, bit reset, bit enabled, bit arrival);
+    if (reset || !enabled || arrival) return 0;
+    return count < SAMPLE_LOST_CYCLES ? count + 1 : count;
+  endfunction
+
   // arithmetic helpers
 
   function automatic longint saturate(longint x, int bits);
@@ -179,8 +192,8 @@
     bit [47:0] chan_enable;
     int epoch_blocks;
     bit [63:0] loop_gains;
-    bit [4:0] irq_status;
-    bit [4:0] irq_enable;
+    bit [5:0] irq_status;
+    bit [5:0] irq_enable;
     int overrun_count;
     longint overrun_last;
 
@@ -338,8 +351,8 @@
       else if (address == REG_CHAN_ENABLE) chan_enable = data[47:0];
       else if (address == REG_EPOCH_BLOCKS) epoch_blocks = data[9:0] < 8 ? 8 : int'(data[9:0]);
       else if (address == REG_LOOP_GAINS) loop_gains = {32'b0, data[31:0]};
-      else if (address == REG_IRQ_STATUS) irq_status = irq_status & ~data[4:0];
-      else if (address == REG_IRQ_ENABLE) irq_enable = data[4:0];
+      else if (address == REG_IRQ_STATUS) irq_cycle(data[5:0], '0);
+      else if (address == REG_IRQ_ENABLE) irq_enable = data[5:0];
       else if (address == REG_BIST) begin
         if (data[0] && !control[CONTROL_TRACK_RESET]) start_bist();
       end
@@ -358,6 +371,11 @@
       control = next;
     endfunction
 
+    // one core cycle of IRQ_STATUS, where an event wins over a clear of its bit
+    function void irq_cycle(bit [5:0] cleared, bit [5:0] events);
+      irq_status = (irq_status & ~cleared) | events;
+    endfunction
+
     function void start_bist();
       halted = 1;
       forget_memories();
