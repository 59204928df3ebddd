--- a/model/corr_model_pkg.sv
+++ b/model/corr_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam bit [15:0] REG_OVERRUN      = 16'h0008;
   localparam bit [15:0] REG_BIST         = 16'h0009;
   localparam bit [15:0] REG_BLOCK_CYCLES = 16'h000A;
+  localparam bit [15:0] REG_POLARITY     = 16'h000B;
   localparam bit [15:0] WIN_PARAM        = 16'h1000;
   localparam bit [15:0] WIN_EPOCH        = 16'h2000;
   localparam bit [15:0] WIN_SETUP        = 16'h3000;
@@ -28,6 +29,9 @@
   localparam int CONTROL_TRACK_RESET   = 4;
   localparam int CONTROL_CAPTURE_RESET = 5;
 
+  localparam int POLARITY_IRQ_LOW   = 0;
+  localparam int POLARITY_EPOCH_LOW = 1;
+
   localparam int IRQ_RESULTS       = 0;
   localparam int IRQ_OVERRUN       = 1;
   localparam int IRQ_SETUP_DROPPED = 2;
@@ -41,7 +45,7 @@
   localparam int ARRIVAL_EDGE_FIRST = 4;
   localparam int ARRIVAL_EDGE_LAST  = 5;
 
-  localparam bit [63:0] ID_BASE = 64'h4F53_4F59_0001_0000;
+  localparam bit [63:0] ID_BASE = 64'h4F53_4F59_0002_0000;
   localparam bit [63:0] LOOP_GAINS_RESET = 64'd10894 << 16;
 
   localparam int COS_TABLE [16] = '{6, 5, 3, 1, -1, -3, -5, -6, -6, -5, -3, -1, 1, 3, 5, 6};
@@ -194,6 +198,7 @@
     bit [63:0] loop_gains;
     bit [5:0] irq_status;
     bit [5:0] irq_enable;
+    bit [1:0] polarity;
     int overrun_count;
     longint overrun_last;
 
@@ -284,6 +289,7 @@
       loop_gains = LOOP_GAINS_RESET;
       irq_status = 0;
       irq_enable = 0;
+      polarity = 0;
       overrun_count = 0;
       overrun_last = 0;
       accepted_blocks = 0;
@@ -353,6 +359,7 @@
       else if (address == REG_LOOP_GAINS) loop_gains = {32'b0, data[31:0]};
       else if (address == REG_IRQ_STATUS) irq_cycle(data[5:0], '0);
       else if (address == REG_IRQ_ENABLE) irq_enable = data[5:0];
+      else if (address == REG_POLARITY) polarity = data[1:0];
       else if (address == REG_BIST) begin
         if (data[0] && !control[CONTROL_TRACK_RESET]) start_bist();
       end
@@ -371,6 +378,11 @@
       control = next;
     endfunction
 
+    // IRQ pin level for the given status bits
+    function bit irq_level(bit [5:0] status);
+      return ((status & irq_enable) != 0) ^ polarity[POLARITY_IRQ_LOW];
+    endfunction
+
     // one core cycle of IRQ_STATUS, where an event wins over a clear of its bit
     function void irq_cycle(bit [5:0] cleared, bit [5:0] events);
       irq_status = (irq_status & ~cleared) | events;
@@ -427,6 +439,7 @@
         REG_EPOCH_BLOCKS: value = 64'(epoch_blocks);
         REG_LOOP_GAINS: value = loop_gains;
         REG_IRQ_ENABLE: value = 64'(irq_enable);
+        REG_POLARITY: value = 64'(polarity);
         REG_OVERRUN: value = {32'(overrun_last), 32'(overrun_count)};
         default: begin
           if (address[15:8] == WIN_PARAM[15:8]) begin
