--- a/tb/osoyoos_corr_tb.sv
+++ b/tb/osoyoos_corr_tb.sv
@@ -104,10 +104,15 @@
   bit sample_running = 0;
   realtime next_rise_time = 0;
   longint core_cycles = 0;
+  realtime core_edge_time = 0;
 
   always #(core_period / 2.0) core_clk = ~core_clk;
 
-  always @(posedge core_clk) core_cycles++;
+  always @(posedge core_clk) begin
+    core_cycles++;
+    core_edge_time = $realtime;
+    watch_edge();
+  end
 
   // sample stream and capture bookkeeping
   longint global_sample = 0;
@@ -123,6 +128,10 @@
   realtime unknown_from = -1.0;
   realtime unknown_to = -1.0;
   realtime cap_edge[$];
+  longint stop_sample = -1;
+  bit toggle_due = 0;
+  longint toggle_cycle = -1;
+  int toggle_block = -1;
 
   bit [63:0] blk_data[$];
   realtime blk_edge[$];
@@ -139,6 +148,22 @@
   int epoch_high = 0;
   int epoch_pulses = 0;
 
+  // sample-loss watch and IRQ edges, in CORE_CLK edges
+  localparam int WRITE_EDGES = 16;
+  localparam int TEST_ARRIVAL_EDGES = 8;
+  int watch_low = 0;
+  int watch_high = 0;
+  bit capture_was = 0;
+  bit capture_now = 0;
+  longint control_until = -1;
+  longint arrivals[$];
+  longint test_arrival_until = -1;
+  bit lost_known = 1;
+  bit watch_to_model = 1;
+  bit irq_log = 0;
+  longint irq_rises[$];
+  longint irq_falls[$];
+
   // register shadows and plan
   bit [63:0] control_shadow = 0;
   bit [63:0] gains = 0;
@@ -176,6 +201,7 @@
 
   task automatic sample_rise();
     global_sample++;
+    if (toggle_due) toggle_moved();
     if (!capture_on) return;
     capture_edges++;
     if (capture_edges < 3) return;
@@ -186,9 +212,19 @@
     if (in_block == 16) begin
       in_block = 0;
       finish_block();
+      toggle_due = 1;
     end
+    if (cap_samples == stop_sample) sample_enable = 0;
   endtask
 
+  // The block toggle moves at the SAMPLE_CLK edge after the block's last sample
+  function automatic void toggle_moved();
+    toggle_due = 0;
+    toggle_cycle = core_cycles;
+    toggle_block = cap_blocks - 1;
+    arrivals.push_back(core_cycles);
+  endfunction
+
   task automatic finish_block();
     int id = blk_data.size();
     realtime now = $realtime;
@@ -262,6 +298,76 @@
     end
   endfunction
 
+  // sample-loss watch
+
+  // The pins fix the watch's count only to within a window: a block arrives at
+  // the 4th or 5th edge after its toggle, and a CONTROL write takes effect within
+  // WRITE_EDGES edges of its 88th bit. The bench keeps the lowest and highest
+  // count these allow, and knows SAMPLE_LOST while both agree on it. During
+  // TEST_MODE the capture runs on CORE_CLK, so any edge may bring a block.
+  function automatic void watch_edge();
+    longint e = core_cycles;
+    bit enabled_low = capture_now;
+    bit enabled_high = capture_now;
+    bit arrival = 0;
+    int bound = SAMPLE_LOST_CYCLES;
+    int low;
+    int high;
+    if (e <= control_until) begin
+      enabled_low = capture_was && capture_now;
+      enabled_high = capture_was || capture_now;
+    end
+    while (arrivals.size() > 0 && arrivals[0] + ARRIVAL_EDGE_LAST < e) void'(arrivals.pop_front());
+    foreach (arrivals[k]) begin
+      if (e >= arrivals[k] + ARRIVAL_EDGE_FIRST) arrival = 1;
+      if (e == arrivals[k] + ARRIVAL_EDGE_LAST) bound = ARRIVAL_EDGE_LAST - ARRIVAL_EDGE_FIRST;
+    end
+    if (test_mode) test_arrival_until = e + TEST_ARRIVAL_EDGES;
+    if (e <= test_arrival_until) arrival = 1;
+
+    // the lowest count takes every arrival and disable that may have come, the highest none
+    low = watch_step(watch_low, !rst_n, enabled_low, arrival);
+    high = watch_step(watch_high, !rst_n, enabled_high, 0);
+    if (high > bound) high = bound;
+
+    // a set may happen once the highest count reaches the limit, and has happened once the lowest does
+    if (high == SAMPLE_LOST_CYCLES && watch_high < SAMPLE_LOST_CYCLES) lost_known = 0;
+    if (low == SAMPLE_LOST_CYCLES && watch_low < SAMPLE_LOST_CYCLES) begin
+      lost_known = 1;
+      if (watch_to_model && model != null) model.irq_cycle('0, 6'(1 << IRQ_SAMPLE_LOST));
+    end
+    watch_low = low;
+    watch_high = high;
+  endfunction
+
+  function automatic void watch_control(bit [63:0] value);
+    capture_was = capture_now;
+    capture_now = value[CONTROL_CAPTURE_EN] && !value[CONTROL_CAPTURE_RESET];
+    control_until = core_cycles + WRITE_EDGES;
+  endfunction
+
+  task automatic watch_control_later(bit [63:0] value);
+    #(FRAME_TAKE);
+    watch_control(value);
+  endtask
+
+  function automatic void watch_reset();
+    capture_was = 0;
+    capture_now = 0;
+    control_until = -1;
+    arrivals.delete();
+    toggle_due = 0;
+    lost_known = 1;
+  endfunction
+
+  always @(posedge irq) if (irq_log) irq_rises.push_back(core_cycles);
+  always @(negedge irq) if (irq_log) irq_falls.push_back(core_cycles);
+
+  // time of CORE_CLK rising edge n, plus a fraction of a period
+  function automatic realtime edge_time(longint n, real fraction = 0.0);
+    return core_edge_time + (real'(n - core_cycles) + fraction) * core_period;
+  endfunction
+
   // reporting
 
   function automatic void fail(string message);
@@ -273,14 +379,18 @@
     end
   endfunction
 
-  function automatic void finish_run();
+  function automatic void report_run();
     check_epoch_monitor();
-    if (u_spi.miso_errors != 0) fail($sformatf("MISO was not 0 outside read data %0d times", u_spi.miso_errors));
     $display("run %s: %0d words and %0d dumps compared, %0d model blocks, %0d results, %0d EPOCH pulses, %0.1f us",
              test_name, compared_words, compared_dumps, model.accepted_blocks, model.results_count,
              epoch_pulses, $realtime / 1000.0);
     if (epoch_delay_max > 0.0)
       $display("EPOCH rose %0.1f to %0.1f ns after the last sample of block 0", epoch_delay_min, epoch_delay_max);
+  endfunction
+
+  function automatic void finish_run();
+    if (u_spi.miso_errors != 0) fail($sformatf("MISO was not 0 outside read data %0d times", u_spi.miso_errors));
+    report_run();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d errors", test_name, errors);
     $finish;
@@ -402,6 +512,7 @@
   realtime spi_time = 0.0;
   bit spi_expected_known = 0;
   bit [63:0] spi_expected = 0;
+  bit spi_lost_known = 1;
 
   // set-up words of disabled channels and interrupt enables need only keep clear of block arrivals
   function automatic int default_guard(bit [15:0] address);
@@ -435,9 +546,14 @@
             #(REQUEST_TIME + 40.0);
             model_sync();
             spi_expected_known = expected_value(spi_address, spi_expected);
+            spi_lost_known = lost_known;
           end
         join
       end else begin
+        if (spi_command == 8'h00 && spi_address == REG_CONTROL && (spi_stop_edge == 0 || spi_stop_edge >= 88))
+          fork
+            watch_control_later(spi_data);
+          join_none
         u_spi.frame(spi_command, spi_address, spi_data, spi_result, spi_stop_edge, spi_stop_delay);
         if (spi_op != OP_RAW) begin
           events.push_back('{kind: EV_WRITE, address: spi_address, data: spi_data, id: 0});
@@ -550,20 +666,33 @@
       fail($sformatf("%s: STATUS epoch %0d, model %0d", what, data[47:16], expected[47:16]));
   endtask
 
-  task automatic check_irq_status(bit [4:0] mask, string what);
+  task automatic check_irq_status(bit [5:0] mask, string what);
     bit [63:0] data;
     bit [63:0] expected;
     bit known;
     bit pin;
     read_word(REG_IRQ_STATUS, data, expected, known, GUARD_UPDATE);
     compared_words++;
-    if ((data[4:0] & mask) !== (expected[4:0] & mask))
-      fail($sformatf("%s: IRQ_STATUS %b, model %b (bits %b)", what, data[4:0], expected[4:0], mask));
-    pin = (data[4:0] & model.irq_enable) != 0;
-    if (irq !== pin) fail($sformatf("%s: IRQ pin %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, data[4:0], model.irq_enable));
+    if (!spi_lost_known) mask[IRQ_SAMPLE_LOST] = 0;
+    if ((data[5:0] & mask) !== (expected[5:0] & mask))
+      fail($sformatf("%s: IRQ_STATUS %b, model %b (bits %b)", what, data[5:0], expected[5:0], mask));
+    pin = (data[5:0] & model.irq_enable) != 0;
+    if (irq !== pin) fail($sformatf("%s: IRQ pin %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, data[5:0], model.irq_enable));
+  endtask
+
+  // SAMPLE_LOST alone, while IRQ may still move
+  task automatic check_lost_bit(string what);
+    bit [63:0] data;
+    bit [63:0] expected;
+    bit known;
+    read_word(REG_IRQ_STATUS, data, expected, known);
+    compared_words++;
+    if (!spi_lost_known) fail($sformatf("%s: the bench cannot tell SAMPLE_LOST", what));
+    else if (data[IRQ_SAMPLE_LOST] !== expected[IRQ_SAMPLE_LOST])
+      fail($sformatf("%s: SAMPLE_LOST %b, model %b", what, data[IRQ_SAMPLE_LOST], expected[IRQ_SAMPLE_LOST]));
   endtask
 
-  task automatic clear_irq(bit [4:0] bits);
+  task automatic clear_irq(bit [5:0] bits);
     write_reg(REG_IRQ_STATUS, 64'(bits));
   endtask
 
@@ -684,11 +813,13 @@
 
   // Start the capture with SAMPLE_CLK stopped during the write, so that
   // sample 0 is the one taken at the third rising edge after the restart
-  task automatic start_capture(bit [63:0] value);
+  task automatic start_capture(bit [63:0] value, realtime take_at = 0.0, realtime hold = 200.0);
     stop_sample_clock();
     control_shadow = value;
-    write_reg(REG_CONTROL, value, GUARD_NONE);
-    #200;
+    if (take_at > 0.0) write_at(REG_CONTROL, value, take_at);
+    else write_reg(REG_CONTROL, value, GUARD_NONE);
+    #(hold);
+    toggle_due = 0;
     capture_on = 1;
     capture_edges = 0;
     capture_serial++;
@@ -708,6 +839,7 @@
     events.push_back('{kind: EV_RESET, address: 0, data: 0, id: 0});
     capture_on = 0;
     control_shadow = 0;
+    watch_reset();
     epoch_rises.delete();
     epoch_windows.delete();
     #(length / 2.0);
@@ -765,7 +897,7 @@
   endtask
 
   // Load channels with SAMPLE_CLK stopped and start the capture; the channels start at block 1
-  task automatic bring_up(bit [47:0] mask, int blocks, bit [4:0] irq_bits, bit params = 1);
+  task automatic bring_up(bit [47:0] mask, int blocks, bit [5:0] irq_bits, bit params = 1);
     longint first;
     stop_sample_clock();
     first = global_sample + 2 + 16;
@@ -930,7 +1062,7 @@
     for (int e = 2; e < 2 + epochs; e++) begin
       wait_results(e + 1);
       if (irq !== 1) fail($sformatf("IRQ low after the results of epoch %0d", e));
-      check_irq_status(5'b11111, $sformatf("epoch %0d", e));
+      check_irq_status(6'b111111, $sformatf("epoch %0d", e));
       clear_irq(5'b00001);
       check_status($sformatf("epoch %0d", e));
       check_host_bank($sformatf("epoch %0d", e));
@@ -948,6 +1080,7 @@
     write_reg(REG_BLOCK_CYCLES, 64'b0);
     read_reg(REG_BLOCK_CYCLES, data);
     if (data !== 0) fail($sformatf("BLOCK_CYCLES %h after a write with SAMPLE_CLK stopped", data));
+    check_irq_status(6'b100000, "SAMPLE_CLK stopped over the BLOCK_CYCLES clear");
     sample_enable = 1;
     wait_blocks(4);
     read_reg(REG_BLOCK_CYCLES, data);
@@ -1058,7 +1191,7 @@
     if (map !== expected_map) fail($sformatf("BIST fail map %b, expected %b", map, expected_map));
     if (pass !== (expected_map == 0)) fail($sformatf("BIST pass bit %b with fail map %b", pass, expected_map));
     if (irq !== 1) fail("IRQ low after BIST_DONE with its interrupt enabled");
-    check_irq_status(5'b11111, "after BIST");
+    check_irq_status(6'b111111, "after BIST");
     clear_irq(5'b01000);
     if (irq !== 0) fail("IRQ high after BIST_DONE was cleared");
 
@@ -1175,6 +1308,7 @@
     if (irq !== 1) fail("IRQ low after a capture on CORE_CLK in TEST_MODE");
     if (pulses < 2) fail($sformatf("%0d EPOCH pulses in 20 us of capture on CORE_CLK", pulses));
     if (data[31:0] < 100) fail($sformatf("OVERRUN %h after 20 us of capture on CORE_CLK", data));
+    check_irq_status(6'b100000, "SAMPLE_CLK stopped after the capture on CORE_CLK");
 
     // a read and a write clocked by CORE_CLK with CS_N high, each from RST_N
     test_mode = 1;
@@ -1247,7 +1381,7 @@
     write_reg(REG_CHAN_ENABLE, {16'b0, mask});
     wait_results(model.results_count + 3);
     check_host_bank("after BIST and reload");
-    check_irq_status(5'b11111, "after reload");
+    check_irq_status(6'b111111, "after reload");
   endtask
 
   // channel set-up while others track
@@ -1446,7 +1580,7 @@
     dumped = model.bank[model.host_bank][model.result_address];
     if (dumped[5] || !dumped[4]) fail($sformatf("dump mask %h after the boundary", dumped));
     check_host_bank("after the boundary");
-    check_irq_status(5'b11111, "epoch run");
+    check_irq_status(6'b111111, "epoch run");
   endtask
 
   // host reads of the epoch window across a swap, and PARAM during the broadcast
@@ -1567,6 +1701,524 @@
     check_word(REG_OVERRUN, "OVERRUN after the bursts");
   endtask
 
+  // SAMPLE_LOST helpers
+
+  // Stop SAMPLE_CLK after the given samples of capture block b, where 0 stops it
+  // right after the last sample of block b-1, whose toggle then stays put
+  task automatic stop_in_block(int b, int samples, output longint toggle);
+    realtime limit = $realtime + 2.0 * real'(16 * (b - cap_blocks + 1)) * sample_period;
+    stop_sample = 16 * longint'(b) + samples;
+    if (stop_sample <= cap_samples) fail($sformatf("sample %0d of block %0d has passed", samples, b));
+    while (sample_running && $realtime < limit) #10;
+    if (sample_running) fail($sformatf("SAMPLE_CLK did not stop in block %0d", b));
+    stop_sample = -1;
+    toggle = toggle_cycle;
+    $display("%0.1f us SAMPLE_CLK stopped after sample %0d of capture block %0d, last toggle for block %0d at edge %0d",
+             $realtime / 1000.0, samples, b, toggle_block, toggle);
+  endtask
+
+  // the same, with a CONTROL write whose 88th bit comes the given edges after the last toggle
+  task automatic stop_and_write(int b, int samples, bit [63:0] value, int after, output longint toggle, output longint n);
+    realtime toggle_time;
+    // predict from the low half of SAMPLE_CLK, where the next rise is still to come
+    @(negedge sample_clk);
+    #1;
+    toggle_time = block_edge(b - 1) + sample_period;
+    n = core_cycles + longint'($floor((toggle_time - core_edge_time) / core_period)) + after;
+    control_shadow = value;
+    fork
+      write_at(REG_CONTROL, value, edge_time(n, 0.4));
+      stop_in_block(b, samples, toggle);
+    join
+    if (n - toggle != after) fail($sformatf("CONTROL write %0d edges after the last toggle, planned %0d", n - toggle, after));
+  endtask
+
+  // IRQ must rise after an edge from first to last edges after edge from; returns the set edge
+  task automatic expect_rise(longint from, int first, int last, string what, output longint set_edge);
+    while (irq_rises.size() == 0 && core_cycles < from + last + 64) @(posedge core_clk);
+    set_edge = from + first - 1;
+    if (irq_rises.size() == 0) begin
+      fail($sformatf("%s: IRQ did not rise within %0d edges", what, last + 64));
+      return;
+    end
+    set_edge = irq_rises[0] - 1;
+    $display("%0.1f us %s: IRQ rose after edge %0d, expected %0d to %0d", $realtime / 1000.0, what, irq_rises[0] - from, first, last);
+    if (irq_rises[0] - from < first || irq_rises[0] - from > last)
+      fail($sformatf("%s: IRQ rose after edge %0d, not %0d to %0d", what, irq_rises[0] - from, first, last));
+  endtask
+
+  // Clear SAMPLE_LOST by a write whose 88th bit comes 0.4 cycles after edge n, and
+  // return the edges from n to the clear, one less than to the fall of IRQ
+  task automatic clear_lost(string what, output int latency);
+    longint n = core_cycles + longint'((FRAME_TAKE + 100.0) / core_period) + 1;
+    irq_falls.delete();
+    write_at(REG_IRQ_STATUS, 64'(1 << IRQ_SAMPLE_LOST), edge_time(n, 0.4));
+    while (irq_falls.size() == 0 && core_cycles < n + WRITE_EDGES + 1) @(posedge core_clk);
+    latency = -1;
+    if (irq_falls.size() == 0) begin
+      fail($sformatf("%s: IRQ did not fall after a write of 1 to SAMPLE_LOST", what));
+      return;
+    end
+    latency = int'(irq_falls[0] - 1 - n);
+    $display("%0.1f us %s: the write of 1 took effect at edge %0d after its 88th bit", $realtime / 1000.0, what, latency);
+    if (latency < 1 || latency > WRITE_EDGES - 1)
+      fail($sformatf("%s: the write took effect %0d edges after its 88th bit, outside 1 to %0d", what, latency, WRITE_EDGES - 1));
+  endtask
+
+  // IRQ must stay low for the given edges
+  task automatic hold_quiet(int edges, string what);
+    longint from = core_cycles;
+    irq_rises.delete();
+    while (core_cycles < from + edges) @(posedge core_clk);
+    if (irq_rises.size() != 0) fail($sformatf("%s: IRQ rose after edge %0d of %0d", what, irq_rises[0] - from, edges));
+    else $display("%0.1f us %s: IRQ low for %0d edges", $realtime / 1000.0, what, edges);
+  endtask
+
+  // restart SAMPLE_CLK for the given blocks, with IRQ low throughout
+  task automatic run_blocks(int blocks, string what);
+    int target = cap_blocks + blocks;
+    realtime limit = $realtime + 2.0 * real'(16 * blocks) * sample_period + 2000.0;
+    irq_rises.delete();
+    sample_enable = 1;
+    wait (sample_running);
+    while (cap_blocks < target && $realtime < limit) #100;
+    if (cap_blocks < target) fail($sformatf("%s: %0d of %0d blocks captured", what, blocks - (target - cap_blocks), blocks));
+    if (irq_rises.size() != 0) fail($sformatf("%s: IRQ rose with blocks arriving", what));
+  endtask
+
+  // first SAMPLE_CLK rise 0.4 of a cycle after CORE_CLK edge n
+  task automatic restart_at_edge(longint n);
+    wait_until(edge_time(n, 0.4) - sample_period / 2.0);
+    sample_enable = 1;
+    wait (sample_running);
+  endtask
+
+  // A block arrival swept over the 512th cycle, one core cycle a step. SAMPLE_CLK
+  // stops with a block's toggle still to move, and the bench moves that toggle and
+  // the next one 0.4 of a cycle after two CORE_CLK edges a set gap apart. Both
+  // toggles then cross in the same number of edges, so their strobes are as far
+  // apart as the toggles. IRQ rises 513 edges after the first strobe where the gap
+  // exceeds 512, and otherwise 513 edges after the second. Either rise gives the
+  // crossing latency, which must be the same in every step. The step with a gap of
+  // 512 is the meet.
+  task automatic sweep_arrivals();
+    int latency = -1;
+    int from_first = 0;
+    int from_second = 0;
+    int length;
+    int b;
+    longint toggle;
+    for (int step = -3; step <= 3; step++) begin
+      int gap = SAMPLE_LOST_CYCLES + step;
+      longint first_toggle;
+      longint second_toggle;
+      longint reference;
+      longint start;
+      int seen;
+      int again;
+      run_blocks(3, $sformatf("SAMPLE_CLK running before arrival step %0d", step));
+
+      // let the last block reach the model, which gives the positions
+      #(PUSH_DELAY + 10.0);
+      model_sync();
+      for (b = cap_blocks + 2; b < cap_blocks + 20; b++) if (block_position(b, length) > 0) break;
+      stop_in_block(b, 0, toggle);
+      irq_rises.delete();
+
+      // move the held toggle, then the next one gap edges later
+      start = core_cycles + 8;
+      restart_at_edge(start);
+      stop_in_block(b + 1, 0, first_toggle);
+      restart_at_edge(start + gap);
+      stop_in_block(b + 1, 1, second_toggle);
+      if (first_toggle != start || second_toggle != start + gap)
+        fail($sformatf("arrival step %0d: toggles at edges %0d and %0d, planned %0d and %0d", step,
+                       first_toggle, second_toggle, start, start + gap));
+      while (core_cycles < second_toggle + ARRIVAL_EDGE_LAST + SAMPLE_LOST_CYCLES + 8) @(posedge core_clk);
+
+      // the latency from the toggle to the strobe that restarts the count
+      reference = gap > SAMPLE_LOST_CYCLES ? first_toggle : second_toggle;
+      seen = irq_rises.size() > 0 ? int'(irq_rises[0] - reference) - SAMPLE_LOST_CYCLES - 1 : -1;
+      $display("%0.1f us arrival step %0d: toggles %0d edges apart, IRQ rose after edge %0d from the %s toggle",
+               $realtime / 1000.0, step, gap, irq_rises.size() > 0 ? irq_rises[0] - reference : -1,
+               gap > SAMPLE_LOST_CYCLES ? "first" : "second");
+      if (irq_rises.size() != 1 || seen < ARRIVAL_EDGE_FIRST || seen > ARRIVAL_EDGE_LAST)
+        fail($sformatf("arrival step %0d: IRQ rose %0d times, first after edge %0d from the %s toggle, expected once after edge %0d or %0d",
+                       step, irq_rises.size(), irq_rises.size() > 0 ? irq_rises[0] - reference : -1,
+                       gap > SAMPLE_LOST_CYCLES ? "first" : "second",
+                       ARRIVAL_EDGE_FIRST + SAMPLE_LOST_CYCLES + 1, ARRIVAL_EDGE_LAST + SAMPLE_LOST_CYCLES + 1));
+      else if (latency >= 0 && seen != latency)
+        fail($sformatf("arrival step %0d: the strobe came %0d edges after its toggle, %0d in the steps before", step, seen, latency));
+      else latency = seen;
+      if (gap > SAMPLE_LOST_CYCLES) from_first++;
+      else from_second++;
+      check_irq_status(6'(1 << IRQ_SAMPLE_LOST), $sformatf("arrival step %0d", step));
+      clear_lost($sformatf("clear after arrival step %0d", step), again);
+    end
+    $display("arrival against the 512th cycle: %0d steps set from the first arrival, %0d from the second, strobe %0d edges after its toggle",
+             from_first, from_second, latency);
+  endtask
+
+  // A CONTROL write that ends capture swept over the set edge, one core cycle a
+  // step, with SAMPLE_CLK stopped. A write of CAPTURE_EN = 1 starts the count, and
+  // a write of the given value ends capture gap edges later. Both take effect the
+  // same number of edges after their 88th bits, so the count stands at gap after
+  // the edge at which capture ends. SAMPLE_LOST must be set, 513 edges after the
+  // start takes effect, only where gap reaches 512. The step with a gap of 511 is
+  // the meet.
+  task automatic sweep_capture_end(bit [63:0] value, int latency, string what);
+    bit [5:0] lost = 6'(1 << IRQ_SAMPLE_LOST);
+    int sets = 0;
+    int again;
+    watch_to_model = 0;
+    for (int step = -2; step <= 2; step++) begin
+      int gap = SAMPLE_LOST_CYCLES - 1 + step;
+      longint start = core_cycles + longint'((FRAME_TAKE + 100.0) / core_period) + 1;
+      bit expect_set = gap >= SAMPLE_LOST_CYCLES;
+      string outcome;
+      irq_rises.delete();
+      control_shadow = 64'h01;
+      write_at(REG_CONTROL, 64'h01, edge_time(start, 0.4));
+      control_shadow = value;
+      write_at(REG_CONTROL, value, edge_time(start + gap, 0.4));
+      while (core_cycles < start + latency + SAMPLE_LOST_CYCLES + 8) @(posedge core_clk);
+      outcome = irq_rises.size() == 0 ? "stays low" :
+                $sformatf("rose %0d times, first after edge %0d from the start", irq_rises.size(), irq_rises[0] - start - latency);
+      $display("%0.1f us %s step %0d: capture ended %0d edges after it started, IRQ %s", $realtime / 1000.0, what, step, gap, outcome);
+      if (!expect_set && irq_rises.size() != 0)
+        fail($sformatf("%s %0d edges after the start: IRQ %s, with no set expected", what, gap, outcome));
+      if (expect_set && (irq_rises.size() != 1 || irq_rises[0] != start + latency + SAMPLE_LOST_CYCLES + 1))
+        fail($sformatf("%s %0d edges after the start: IRQ %s, expected once after edge %0d", what, gap, outcome, SAMPLE_LOST_CYCLES + 1));
+
+      // the sweep knows SAMPLE_LOST exactly, where the watch's window does not
+      if (expect_set) begin
+        sets++;
+        model.irq_cycle('0, lost);
+      end
+      lost_known = 1;
+      check_irq_status(lost, $sformatf("%s step %0d", what, step));
+      if (model.irq_status[IRQ_SAMPLE_LOST]) clear_lost($sformatf("clear after %s step %0d", what, step), again);
+    end
+    watch_to_model = 1;
+    $display("%s against the set edge: %0d of 5 steps set SAMPLE_LOST", what, sets);
+  endtask
+
+  // A block dropped as overrun restarts the watch. A burst on the fast SAMPLE_CLK
+  // drops its second block, whose toggle is the last to move before the stop.
+  task automatic lost_after_overrun();
+    bit [63:0] counted;
+    bit [63:0] overrun;
+    int c;
+    longint toggle;
+    longint set_edge;
+    run_blocks(4, "SAMPLE_CLK running before the burst");
+    read_reg(REG_OVERRUN, counted);
+    model_sync();
+    c = cap_blocks + 4;
+    fast_from = 16 * longint'(c - 1);
+    fast_to = 16 * longint'(c + 1);
+    next_status = ST_PENDING;
+    irq_rises.delete();
+    stop_in_block(c + 1, 1, toggle);
+    next_status = ST_ACCEPTED;
+    fast_from = -1;
+    fast_to = -1;
+    expect_rise(toggle, ARRIVAL_EDGE_FIRST + SAMPLE_LOST_CYCLES + 1, ARRIVAL_EDGE_LAST + SAMPLE_LOST_CYCLES + 1,
+                "stop after a block dropped as overrun", set_edge);
+
+    // the drop must be the block whose toggle moved last
+    read_reg(REG_OVERRUN, overrun);
+    for (int id = 0; id < blk_status.size(); id++) begin
+      if (blk_status[id] != ST_PENDING) continue;
+      if (blk_serial[id] == capture_serial && blk_capture[id] == int'(overrun[63:32]) && overrun[31:0] == counted[31:0] + 1)
+        blk_status[id] = ST_DROPPED;
+      else blk_status[id] = ST_ACCEPTED;
+    end
+    model_sync();
+    $display("%0.1f us the burst dropped capture block %0d, the last toggle was block %0d's", $realtime / 1000.0, overrun[63:32], toggle_block);
+    if (overrun[31:0] != counted[31:0] + 1 || int'(overrun[63:32]) != c || toggle_block != c)
+      fail($sformatf("OVERRUN %h before the burst and %h after it, with the last toggle for block %0d", counted, overrun, toggle_block));
+    check_irq_status(6'(1 << IRQ_SAMPLE_LOST), "stop after a block dropped as overrun");
+  endtask
+
+  // SAMPLE_LOST over stops of SAMPLE_CLK, writes of 1 and capture control
+  task automatic run_sample_lost();
+    bit [47:0] mask = 48'h0000_0000_0021;
+    bit [5:0] lost = 6'(1 << IRQ_SAMPLE_LOST);
+    int first = ARRIVAL_EDGE_FIRST + SAMPLE_LOST_CYCLES + 1;
+    int last = ARRIVAL_EDGE_LAST + SAMPLE_LOST_CYCLES + 1;
+    int latency;
+    int again;
+    int set_offset;
+    int meets = 0;
+    int earlier = 0;
+    int later = 0;
+    int length;
+    int b;
+    longint toggle;
+    longint set_edge;
+    longint n;
+    watchdog_ns = $realtime + 1.5e6;
+    bring_up(mask, 8, lost);
+    check_word(REG_IRQ_ENABLE, "IRQ_ENABLE with SAMPLE_LOST");
+    wait_results(2);
+    check_irq_status(6'b111111, "traffic before the first stop");
+    irq_log = 1;
+
+    // stop in mid-block, and read the bit shortly before and after the set
+    irq_rises.delete();
+    stop_in_block(cap_blocks + 2, 7, toggle);
+    wait_until(edge_time(toggle + first - 1 - 24) - REQUEST_TIME - 40.0);
+    check_lost_bit("read 24 edges before the earliest set");
+    expect_rise(toggle, first, last, "stop after sample 7", set_edge);
+    set_offset = int'(set_edge - toggle);
+    check_irq_status(lost, "after the first stop");
+
+    // clear by a write of 1, with no second set while SAMPLE_CLK stays stopped
+    clear_lost("first clear", latency);
+    hold_quiet(3 * SAMPLE_LOST_CYCLES, "SAMPLE_CLK still stopped after the clear");
+    check_irq_status(6'b111111, "SAMPLE_CLK still stopped after the clear");
+
+    // Restart, then stop right after the last sample of a block, whose toggle
+    // waits for the next edge, so the block before it was the last to arrive.
+    // That block is not block 0, whose EPOCH pulse would wait for the restart.
+    run_blocks(24, "SAMPLE_CLK running again");
+    model_sync();
+    for (b = cap_blocks + 2; b < cap_blocks + 20; b++) if (block_position(b - 1, length) > 0) break;
+    irq_rises.delete();
+    stop_in_block(b, 0, toggle);
+    wait_until(edge_time(toggle + last - 1 + 24) - REQUEST_TIME - 40.0);
+    check_lost_bit("read 24 edges after the latest set");
+    expect_rise(toggle, first, last, "stop after the last sample of a block", set_edge);
+    clear_lost("second clear", again);
+    if (again != latency) fail($sformatf("writes of 1 took effect %0d and %0d edges after their 88th bits", latency, again));
+
+    // CAPTURE_EN = 0 from 250 edges into a stop holds the count at 0, and
+    // setting it again with SAMPLE_CLK stopped starts the count from the write
+    run_blocks(6, "SAMPLE_CLK running again");
+    irq_rises.delete();
+    stop_and_write(cap_blocks + 6, 3, 64'h00, 250, toggle, n);
+    hold_quiet(4 * SAMPLE_LOST_CYCLES, "CAPTURE_EN = 0 from 250 edges into the stop");
+    check_irq_status(6'b111111, "CAPTURE_EN = 0");
+    n = core_cycles + longint'((FRAME_TAKE + 100.0) / core_period) + 1;
+    control_shadow = 64'h01;
+    write_at(REG_CONTROL, 64'h01, edge_time(n, 0.4));
+    expect_rise(n, latency + SAMPLE_LOST_CYCLES + 1, latency + SAMPLE_LOST_CYCLES + 1,
+                "CAPTURE_EN = 1 with SAMPLE_CLK stopped, from the 88th bit", set_edge);
+    check_irq_status(lost, "CAPTURE_EN = 1 with SAMPLE_CLK stopped");
+    clear_lost("clear after CAPTURE_EN", again);
+
+    // CAPTURE_RESET = 1 holds it as well, with SAMPLE_CLK stopped and running,
+    // and its release with SAMPLE_CLK stopped starts the count again
+    run_blocks(6, "SAMPLE_CLK running again");
+    irq_rises.delete();
+    stop_and_write(cap_blocks + 6, 3, 64'h21, 250, toggle, n);
+    capture_on = 0;
+    hold_quiet(2 * SAMPLE_LOST_CYCLES, "CAPTURE_RESET = 1, SAMPLE_CLK stopped");
+    sample_enable = 1;
+    wait (sample_running);
+    hold_quiet(2 * SAMPLE_LOST_CYCLES, "CAPTURE_RESET = 1, SAMPLE_CLK running");
+    check_irq_status(6'b111111, "CAPTURE_RESET = 1");
+    irq_rises.delete();
+    n = core_cycles + longint'((FRAME_TAKE + 400.0) / core_period) + 1;
+    start_capture(64'h01, edge_time(n, 0.4), real'(SAMPLE_LOST_CYCLES + 40) * core_period);
+    expect_rise(n, latency + SAMPLE_LOST_CYCLES + 1, latency + SAMPLE_LOST_CYCLES + 1,
+                "CAPTURE_RESET released with SAMPLE_CLK stopped, from the 88th bit", set_edge);
+    check_irq_status(lost, "after CAPTURE_RESET");
+    clear_lost("clear after CAPTURE_RESET", again);
+
+    // TRACK_RESET leaves the watch alone: discarded blocks arrive, and a stop sets the bit
+    set_control(64'h11, GUARD_ARRIVAL);
+    run_blocks(24, "TRACK_RESET = 1");
+    irq_rises.delete();
+    stop_in_block(cap_blocks + 2, 5, toggle);
+    expect_rise(toggle, first, last, "stop with TRACK_RESET = 1", set_edge);
+    check_irq_status(lost, "stop with TRACK_RESET = 1");
+    clear_lost("clear with TRACK_RESET = 1", again);
+    set_control(64'h01, GUARD_ARRIVAL);
+
+    // A write of 1 swept over the set edge, one core cycle a step. The set edge
+    // is one before the rise of IRQ, and the write's edge is its 88th bit's edge
+    // plus the latency of the clears, which a write after the set shows again
+    // as the fall of IRQ. The step where the two edges are one is the meet.
+    for (int step = -3; step <= 3; step++) begin
+      longint write_edge;
+      bit [63:0] unused;
+      run_blocks(3, $sformatf("SAMPLE_CLK running before step %0d", step));
+      stop_in_block(cap_blocks + 1, 1, toggle);
+      irq_rises.delete();
+      irq_falls.delete();
+      watch_to_model = 0;
+      n = toggle + set_offset + step - latency;
+      write_edge = n + latency;
+      if (edge_time(n, 0.4) - FRAME_TAKE < $realtime) fail($sformatf("step %0d: the write cannot start in time", step));
+      wait_until(edge_time(n, 0.4) - FRAME_TAKE);
+      spi_frame(8'h00, REG_IRQ_STATUS, 64'(lost), unused);
+      while (core_cycles < toggle + last + 2 * WRITE_EDGES) @(posedge core_clk);
+      set_edge = toggle + set_offset;
+      if (irq_rises.size() == 0) fail($sformatf("step %0d: IRQ did not rise, the write of 1 at edge %0d after the toggle", step, write_edge - toggle));
+      else begin
+        set_edge = irq_rises[0] - 1;
+        if (irq_rises[0] - toggle < first || irq_rises[0] - toggle > last)
+          fail($sformatf("step %0d: IRQ rose after edge %0d, not %0d to %0d", step, irq_rises[0] - toggle, first, last));
+      end
+
+      // the model takes the write and the event in the order of their edges
+      if (write_edge < set_edge) begin
+        earlier++;
+        model.irq_cycle(lost, '0);
+        model.irq_cycle('0, lost);
+      end else if (write_edge == set_edge) begin
+        meets++;
+        model.irq_cycle(lost, lost);
+      end else begin
+        later++;
+        model.irq_cycle('0, lost);
+        model.irq_cycle(lost, '0);
+      end
+      watch_to_model = 1;
+      if (write_edge <= set_edge && irq_falls.size() != 0)
+        fail($sformatf("step %0d: IRQ fell after edge %0d with the write of 1 at the set edge or before", step, irq_falls[0] - set_edge));
+      if (write_edge > set_edge && (irq_falls.size() != 1 || irq_falls[0] != write_edge + 1))
+        fail($sformatf("step %0d: IRQ did not fall once after edge %0d from the set", step, write_edge + 1 - set_edge));
+      $display("%0.1f us step %0d: write of 1 at edge %0d, set at edge %0d after the toggle, IRQ %s",
+               $realtime / 1000.0, step, write_edge - toggle, set_edge - toggle,
+               irq_rises.size() == 0 ? "stays low" :
+               irq_falls.size() > 0 ? $sformatf("high for %0d cycles", irq_falls[0] - irq_rises[0]) : "stays high");
+      check_irq_status(lost, $sformatf("write of 1 at %0d edges from the set", write_edge - set_edge));
+      if (model.irq_status[IRQ_SAMPLE_LOST]) clear_lost($sformatf("clear after step %0d", step), again);
+    end
+    $display("write of 1 against the set: %0d steps before, %0d meeting, %0d after", earlier, meets, later);
+    if (meets != 1 || earlier == 0 || later == 0)
+      fail($sformatf("the sweep gave %0d steps before the set, %0d meeting and %0d after", earlier, meets, later));
+
+    // arrival and capture-end sweeps
+    sweep_arrivals();
+    run_blocks(6, "SAMPLE_CLK running before the CONTROL sweeps");
+    irq_rises.delete();
+    stop_and_write(cap_blocks + 6, 3, 64'h00, 250, toggle, n);
+    hold_quiet(SAMPLE_LOST_CYCLES + 40, "CAPTURE_EN = 0 before the CONTROL sweeps");
+    sweep_capture_end(64'h00, latency, "CAPTURE_EN = 0");
+    sweep_capture_end(64'h21, latency, "CAPTURE_RESET = 1");
+    start_capture(64'h01);
+
+    // a block dropped as overrun
+    lost_after_overrun();
+    clear_lost("clear after the overrun", again);
+
+    // FREEZE during stops and blocks
+    run_blocks(6, "SAMPLE_CLK running before FREEZE");
+    irq_rises.delete();
+    stop_and_write(cap_blocks + 4, 6, 64'h03, 250, toggle, n);
+    expect_rise(toggle, first, last, "FREEZE set 250 edges into the stop", set_edge);
+    check_irq_status(lost, "FREEZE set in a stop");
+    clear_lost("clear with FREEZE = 1", again);
+    run_blocks(12, "FREEZE = 1");
+    irq_rises.delete();
+    stop_and_write(cap_blocks + 4, 6, 64'h01, 250, toggle, n);
+    expect_rise(toggle, first, last, "FREEZE cleared 250 edges into the stop", set_edge);
+    check_irq_status(lost, "FREEZE cleared in a stop");
+    clear_lost("clear after FREEZE", again);
+
+    // stop during a BIST run
+    write_reg(REG_BIST, 64'b1, GUARD_ARRIVAL);
+    run_blocks(6, "BIST started");
+    irq_rises.delete();
+    stop_in_block(cap_blocks + 1, 4, toggle);
+    expect_rise(toggle, first, last, "stop while BIST runs", set_edge);
+    if (bist_done !== 0) fail("BIST_DONE high at the set of SAMPLE_LOST, so the stop was not inside the BIST run");
+    check_irq_status(lost, "stop while BIST runs");
+    while (bist_done !== 1 && core_cycles < set_edge + 4000) @(posedge core_clk);
+    if (bist_done !== 1) fail("BIST_DONE did not rise after the stop");
+    model.irq_status[IRQ_BIST_DONE] = 1;
+    clear_lost("clear after BIST", again);
+
+    // RST_N clears SAMPLE_LOST
+    run_blocks(3, "SAMPLE_CLK running before RST_N");
+    irq_rises.delete();
+    stop_in_block(cap_blocks + 1, 9, toggle);
+    expect_rise(toggle, first, last, "stop before RST_N", set_edge);
+    pulse_reset();
+    #100;
+    if (irq !== 0) fail("IRQ high after RST_N");
+    check_irq_status(6'b111111, "after RST_N");
+  endtask
+
+  // Start a second run in the same simulation, with the chip powered on again
+  // and the bench as at time 0. Errors carry over to the final verdict. The
+  // memories keep their contents, and CORE_CLK and SAMPLE_CLK keep their phase.
+  task automatic restart_run(string name);
+    // let the last blocks reach the model and their EPOCH pulses the monitor
+    stop_sample_clock();
+    #(PUSH_DELAY + 1500.0);
+    model_sync();
+    if (events.size() != 0) fail($sformatf("%0d events still wait for the model at the end of the run", events.size()));
+    report_run();
+
+    // clocks, stream and capture
+    fast_from = -1;
+    fast_to = -1;
+    global_sample = 0;
+    {i_pin, q_pin} = 4'b0;
+    capture_on = 0;
+    capture_edges = 0;
+    capture_serial = 0;
+    in_block = 0;
+    cap_samples = 0;
+    cap_blocks = 0;
+    cap_processed = 0;
+    block_word = 0;
+    next_status = ST_ACCEPTED;
+    unknown_from = -1.0;
+    unknown_to = -1.0;
+    cap_edge.delete();
+    stop_sample = -1;
+    toggle_due = 0;
+    toggle_cycle = -1;
+    toggle_block = -1;
+    blk_data.delete();
+    blk_edge.delete();
+    blk_capture.delete();
+    blk_serial.delete();
+    blk_status.delete();
+    blk_queued.delete();
+    events.delete();
+
+    // EPOCH monitor and counts
+    epoch_rises.delete();
+    epoch_windows.delete();
+    epoch_pulses = 0;
+    epoch_delay_min = 1.0e9;
+    epoch_delay_max = 0.0;
+    compared_words = 0;
+    compared_dumps = 0;
+
+    // sample-loss watch and IRQ edges
+    watch_low = 0;
+    watch_high = 0;
+    capture_was = 0;
+    capture_now = 0;
+    control_until = -1;
+    arrivals.delete();
+    test_arrival_until = -1;
+    lost_known = 1;
+    watch_to_model = 1;
+    irq_log = 0;
+    irq_rises.delete();
+    irq_falls.delete();
+    spi_lost_known = 1;
+    control_shadow = 0;
+
+    // power on as the main block does, with SAMPLE_CLK running
+    powered = 0;
+    test_name = name;
+    $display("run %s", test_name);
+    plan_sky();
+    model = new(5);
+    sample_enable = 1;
+    power_on();
+  endtask
+
   // minimal tracking after a reset: two channels, compared over a few epochs
   task automatic track_and_check(string what, int epochs = 3);
     wait_results(model.results_count + epochs);
@@ -1829,10 +2481,15 @@
       "setup": run_setup();
       "epoch": run_epoch();
       "swap": run_swap();
-      "overrun": run_overrun();
+      "overrun": begin
+        run_overrun();
+        restart_run("sample_lost");
+        run_sample_lost();
+      end
       "reset_rst": run_reset_rst();
       "reset_soft": run_reset_soft();
       "reset_csn": run_reset_csn();
+      "sample_lost": run_sample_lost();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
