--- a/rtl/corr_core.sv
+++ b/rtl/corr_core.sv
@@ -616,7 +616,7 @@
     .overrun_count(overrun_count),
     .overrun_index(overrun_index),
     .blk_issue(issue),
-    .block_arrival(rx_valid),
+    .block_arrival(issue),
     .lane_block_cycles(lane_block_cycles),
     .bist_start(bist_start),
     .bist_running(bist_running),
