--- a/tb/osoyoos_corr_tb.sv
+++ b/tb/osoyoos_corr_tb.sv
@@ -253,9 +253,15 @@
 
   // EPOCH monitor
 
+  // The monitor takes the pin through the EPOCH_LOW that the bench last set, and
+  // is off while the bench changes it, because the resting level moves with it.
+  bit epoch_low_seen = 0;
+  bit epoch_watch = 1;
+  wire epoch_active = epoch_pin ^ epoch_low_seen;
+
   // pulses before the first reset are not judged
-  always @(posedge epoch_pin) begin
-    if (rst_n && powered && model != null) begin
+  always @(posedge epoch_active) begin
+    if (rst_n && powered && model != null && epoch_watch) begin
       epoch_pulses++;
       if (epoch_windows.size() > 0) check_epoch(epoch_windows.pop_front(), $realtime);
       else epoch_rises.push_back($realtime);
@@ -263,9 +269,11 @@
   end
 
   always @(posedge core_clk) begin
-    if (epoch_pin) epoch_high++;
+    if (!epoch_watch) epoch_high = 0;
+    else if (epoch_active) epoch_high++;
     else if (epoch_high != 0) begin
-      if (epoch_high != 64 && rst_n && powered) fail($sformatf("EPOCH was high for %0d core cycles, not 64", epoch_high));
+      if (epoch_high != 64 && rst_n && powered)
+        fail($sformatf("EPOCH was %s for %0d core cycles, not 64", epoch_low_seen ? "low" : "high", epoch_high));
       epoch_high = 0;
     end
   end
@@ -676,8 +684,9 @@
     if (!spi_lost_known) mask[IRQ_SAMPLE_LOST] = 0;
     if ((data[5:0] & mask) !== (expected[5:0] & mask))
       fail($sformatf("%s: IRQ_STATUS %b, model %b (bits %b)", what, data[5:0], expected[5:0], mask));
-    pin = (data[5:0] & model.irq_enable) != 0;
-    if (irq !== pin) fail($sformatf("%s: IRQ pin %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, data[5:0], model.irq_enable));
+    pin = model.irq_level(data[5:0]);
+    if (irq !== pin)
+      fail($sformatf("%s: IRQ pin %b with IRQ_STATUS %b, IRQ_ENABLE %b and POLARITY %b", what, irq, data[5:0], model.irq_enable, model.polarity));
   endtask
 
   // SAMPLE_LOST alone, while IRQ may still move
@@ -840,6 +849,7 @@
     capture_on = 0;
     control_shadow = 0;
     watch_reset();
+    epoch_low_seen = 0;
     epoch_rises.delete();
     epoch_windows.delete();
     #(length / 2.0);
@@ -2219,6 +2229,319 @@
     power_on();
   endtask
 
+  // POLARITY helpers
+
+  // pin moves, each as the CORE_CLK edge that it follows
+  bit pin_log = 0;
+  longint irq_moves[$];
+  longint epoch_moves[$];
+
+  always @(irq) if (pin_log) irq_moves.push_back(core_cycles);
+  always @(epoch_pin) if (pin_log) epoch_moves.push_back(core_cycles);
+
+  // both pins against fixed levels at every CORE_CLK edge
+  bit hold_on = 0;
+  bit hold_irq = 0;
+  bit hold_epoch = 0;
+  int hold_edges = 0;
+  int hold_misses = 0;
+  string hold_first = "";
+
+  always @(posedge core_clk) begin
+    if (hold_on) begin
+      hold_edges++;
+      if (irq !== hold_irq || epoch_pin !== hold_epoch) begin
+        if (hold_misses == 0) hold_first = $sformatf("IRQ %b EPOCH %b at %0.1f ns", irq, epoch_pin, $realtime);
+        hold_misses++;
+      end
+    end
+  end
+
+  function automatic void clear_pin_log();
+    irq_moves.delete();
+    epoch_moves.delete();
+    pin_log = 1;
+  endfunction
+
+  task automatic start_hold(bit irq_level, bit epoch_level, string what);
+    if (irq !== irq_level || epoch_pin !== epoch_level)
+      fail($sformatf("%s: IRQ %b and EPOCH %b at the start, expected %b and %b", what, irq, epoch_pin, irq_level, epoch_level));
+    hold_irq = irq_level;
+    hold_epoch = epoch_level;
+    hold_edges = 0;
+    hold_misses = 0;
+    clear_pin_log();
+    hold_on = 1;
+  endtask
+
+  task automatic end_hold(string what);
+    hold_on = 0;
+    pin_log = 0;
+    if (hold_misses != 0 || irq_moves.size() != 0 || epoch_moves.size() != 0)
+      fail($sformatf("%s: IRQ and EPOCH held at %b and %b differ at %0d of %0d edges (first %s), IRQ moved %0d times, EPOCH %0d times",
+                     what, hold_irq, hold_epoch, hold_misses, hold_edges, hold_first, irq_moves.size(), epoch_moves.size()));
+    else $display("%0.1f us %s: IRQ %b and EPOCH %b at all %0d edges, no move", $realtime / 1000.0, what, hold_irq, hold_epoch, hold_edges);
+  endtask
+
+  // Write with the 88th bit 0.4 of a cycle after edge n, and log the pins from
+  // before the frame until WRITE_EDGES + 2 edges after n
+  task automatic write_logged(bit [15:0] address, bit [63:0] value, output longint n);
+    n = core_cycles + longint'((FRAME_TAKE + 100.0) / core_period) + 1;
+    clear_pin_log();
+    write_at(address, value, edge_time(n, 0.4));
+    while (core_cycles < n + WRITE_EDGES + 2) @(posedge core_clk);
+    pin_log = 0;
+  endtask
+
+  function automatic string move_list(longint moves[$], longint n);
+    string text = "";
+    foreach (moves[k]) text = {text, $sformatf(" %0d", moves[k] - n)};
+    return moves.size() == 0 ? " none" : text;
+  endfunction
+
+  // a logged pin must move once after the given edge, or never for -1
+  function automatic void check_moves(string pin, longint moves[$], longint expected, longint n, string what);
+    if (expected < 0 && moves.size() != 0)
+      fail($sformatf("%s: %s moved after edges%s from the 88th bit, expected no move", what, pin, move_list(moves, n)));
+    else if (expected >= 0 && (moves.size() != 1 || moves[0] != expected))
+      fail($sformatf("%s: %s moved after edges%s from the 88th bit, expected once after edge %0d", what, pin,
+                     move_list(moves, n), expected - n));
+  endfunction
+
+  task automatic check_polarity(bit [1:0] value, string what);
+    bit [63:0] data;
+    read_reg(REG_POLARITY, data);
+    compared_words++;
+    if (data !== 64'(value)) fail($sformatf("%s: POLARITY reads %h, expected %h", what, data, 64'(value)));
+  endtask
+
+  // The write loads POLARITY latency edges after its 88th bit. EPOCH follows
+  // at that edge and IRQ one edge later, each only where its bit changes.
+  task automatic write_polarity(bit [63:0] value, int latency, string what);
+    bit [1:0] earlier;
+    bit [1:0] later = value[1:0];
+    longint n;
+    model_sync();
+    earlier = model.polarity;
+    epoch_watch = 0;
+    write_logged(REG_POLARITY, value, n);
+    $display("%0.1f us %s: POLARITY %b to %b, IRQ moved after edges%s and EPOCH after edges%s from the 88th bit",
+             $realtime / 1000.0, what, earlier, later, move_list(irq_moves, n), move_list(epoch_moves, n));
+    check_moves("IRQ", irq_moves, earlier[POLARITY_IRQ_LOW] != later[POLARITY_IRQ_LOW] ? n + latency + 1 : -1, n, what);
+    check_moves("EPOCH", epoch_moves, earlier[POLARITY_EPOCH_LOW] != later[POLARITY_EPOCH_LOW] ? n + latency : -1, n, what);
+    epoch_low_seen = later[POLARITY_EPOCH_LOW];
+    epoch_watch = 1;
+    check_polarity(later, what);
+  endtask
+
+  task automatic check_pins(bit irq_level, bit epoch_level, string what);
+    if (irq !== irq_level || epoch_pin !== epoch_level)
+      fail($sformatf("%s: IRQ %b and EPOCH %b, expected %b and %b", what, irq, epoch_pin, irq_level, epoch_level));
+  endtask
+
+  task automatic check_revision(string what);
+    bit [63:0] id;
+    read_reg(REG_ID, id);
+    compared_words++;
+    $display("%0.1f us %s: ID %h, revision %h", $realtime / 1000.0, what, id, id[31:16]);
+    if (id[63:32] !== 32'h4F53_4F59 || id[31:16] !== 16'h0002 || id[15:4] !== 0 || id[3:0] !== 4'(model.num_taps))
+      fail($sformatf("%s: ID reads %h, expected revision 0002 and NUM_TAPS %0d", what, id, model.num_taps));
+  endtask
+
+  // wait for the end of the next EPOCH pulse, which leaves most of an 8-block epoch for a write
+  task automatic wait_epoch_rest(string what);
+    realtime limit = $realtime + 20000.0;
+    while (epoch_active !== 1 && $realtime < limit) @(posedge core_clk);
+    while (epoch_active !== 0 && $realtime < limit) @(posedge core_clk);
+    if ($realtime >= limit) fail($sformatf("%s: no EPOCH pulse within 20 us", what));
+  endtask
+
+  // the logged EPOCH pulses each leave the resting level for 64 edges
+  function automatic int logged_pulses(bit rest, string what);
+    if (epoch_moves.size() % 2 != 0 || epoch_pin !== rest)
+      fail($sformatf("%s: EPOCH moved %0d times and rests at %b, expected pairs of moves and %b", what, epoch_moves.size(), epoch_pin, rest));
+    for (int k = 0; k + 1 < epoch_moves.size(); k += 2)
+      if (epoch_moves[k + 1] - epoch_moves[k] != 64)
+        fail($sformatf("%s: EPOCH left %b for %0d edges, not 64", what, rest, epoch_moves[k + 1] - epoch_moves[k]));
+    return epoch_moves.size() / 2;
+  endfunction
+
+  // POLARITY from RST_N: fields, pin levels and their edges against the write,
+  // events and pulses with both bits set, the soft resets that keep it, and RST_N
+  task automatic run_pin_polarity();
+    bit [47:0] mask = 48'h0000_0000_0021;
+    bit [5:0] dropped = 6'(1 << IRQ_SETUP_DROPPED);
+    bit [5:0] results = 6'(1 << IRQ_RESULTS);
+    bit [63:0] data;
+    int latency;
+    int pulses;
+    int monitored;
+    longint n;
+    watchdog_ns = $realtime + 1.0e6;
+    hold_on = 0;
+    pin_log = 0;
+    epoch_watch = 1;
+
+    // revision and the pins after RST_N
+    check_revision("after RST_N");
+    check_pins(0, 0, "after RST_N");
+    check_polarity(2'b00, "after RST_N");
+
+    // Measure the write latency: IRQ_ENABLE loads one edge before IRQ follows
+    // it, with SETUP_DROPPED set by a set-up word for an enabled channel
+    write_reg(REG_CHAN_ENABLE, 64'h1, GUARD_NONE);
+    write_reg(WIN_SETUP + 16'd3, 64'h0bad_0bad_0bad_0bad, GUARD_NONE);
+    write_reg(REG_CHAN_ENABLE, 64'h0, GUARD_NONE);
+    check_irq_status(6'b111111, "SETUP_DROPPED set, not enabled");
+    write_logged(REG_IRQ_ENABLE, 64'(dropped), n);
+    latency = irq_moves.size() == 1 ? int'(irq_moves[0] - n) - 1 : -1;
+    $display("%0.1f us IRQ_ENABLE took effect at edge %0d after its 88th bit", $realtime / 1000.0, latency);
+    if (latency < 1 || latency > WRITE_EDGES - 1) begin
+      fail($sformatf("IRQ_ENABLE with SETUP_DROPPED set: IRQ moved after edges%s, not once within %0d edges",
+                     move_list(irq_moves, n), WRITE_EDGES));
+      latency = 1;
+    end
+    check_moves("EPOCH", epoch_moves, -1, n, "IRQ_ENABLE written");
+    write_logged(REG_IRQ_ENABLE, 64'b0, n);
+    check_moves("IRQ", irq_moves, n + latency + 1, n, "IRQ_ENABLE cleared");
+
+    // bits 63..2 read 0 and move no pin
+    start_hold(0, 0, "POLARITY with bits 63..2 set");
+    write_reg(REG_POLARITY, ~64'h3, GUARD_NONE);
+    check_polarity(2'b00, "POLARITY with bits 63..2 set");
+    end_hold("POLARITY with bits 63..2 set");
+
+    // each bit alone, then both
+    write_polarity(64'h1, latency, "IRQ_LOW set");
+    check_pins(1, 0, "IRQ_LOW = 1 at rest");
+    write_polarity(64'h2, latency, "EPOCH_LOW set, IRQ_LOW cleared");
+    check_pins(0, 1, "EPOCH_LOW = 1 at rest");
+    write_polarity(64'h0, latency, "POLARITY cleared");
+    check_pins(0, 0, "POLARITY = 0 at rest");
+    write_polarity('1, latency, "POLARITY written with all bits set");
+    check_pins(1, 1, "POLARITY = 3 at rest");
+
+    // Neighbours and aliases: 0x000C and 0x001B are unmapped, and PARAM word 11
+    // shares the low address bits. Each write leaves POLARITY and the pins.
+    start_hold(1, 1, "writes beside POLARITY");
+    write_reg(16'h000C, '1, GUARD_NONE);
+    check_word(16'h000C, "unmapped 0x000C after a write");
+    write_reg(16'h001B, '1, GUARD_NONE);
+    check_word(16'h001B, "unmapped 0x001B after a write");
+    write_reg(WIN_PARAM + 16'h000B, 64'b0, GUARD_NONE);
+    check_word(WIN_PARAM + 16'h000B, "PARAM word 11 after a write");
+    check_polarity(2'b11, "after the writes beside it");
+    check_word(REG_CONTROL, "CONTROL after the POLARITY writes");
+    check_word(REG_EPOCH_BLOCKS, "EPOCH_BLOCKS after the POLARITY writes");
+    check_word(REG_LOOP_GAINS, "LOOP_GAINS after the POLARITY writes");
+    check_word(REG_IRQ_ENABLE, "IRQ_ENABLE after the POLARITY writes");
+    end_hold("POLARITY = 3, no enabled status, writes beside it");
+
+    // an enabled status bit drives IRQ low, and its clear drives it high
+    write_logged(REG_IRQ_ENABLE, 64'(dropped), n);
+    check_moves("IRQ", irq_moves, n + latency + 1, n, "SETUP_DROPPED enabled with IRQ_LOW = 1");
+    check_pins(0, 1, "SETUP_DROPPED enabled with IRQ_LOW = 1");
+    check_irq_status(6'b111111, "SETUP_DROPPED enabled with IRQ_LOW = 1");
+    write_logged(REG_IRQ_STATUS, 64'(dropped), n);
+    check_moves("IRQ", irq_moves, n + latency + 1, n, "SETUP_DROPPED cleared with IRQ_LOW = 1");
+    check_pins(1, 1, "SETUP_DROPPED cleared with IRQ_LOW = 1");
+
+    // an event with its enable already set
+    write_reg(REG_CHAN_ENABLE, 64'h1, GUARD_NONE);
+    write_logged(WIN_SETUP + 16'd3, 64'h0bad_0bad_0bad_0bad, n);
+    $display("%0.1f us SETUP_DROPPED with IRQ_LOW = 1: IRQ moved after edges%s from the 88th bit", $realtime / 1000.0, move_list(irq_moves, n));
+    if (irq_moves.size() != 1 || irq_moves[0] <= n + latency)
+      fail($sformatf("SETUP_DROPPED raised with IRQ_LOW = 1: IRQ moved after edges%s from the 88th bit, expected once after the write loaded",
+                     move_list(irq_moves, n)));
+    write_reg(REG_CHAN_ENABLE, 64'h0, GUARD_NONE);
+    check_pins(0, 1, "SETUP_DROPPED raised with IRQ_LOW = 1");
+    check_irq_status(6'b111111, "SETUP_DROPPED raised with IRQ_LOW = 1");
+    write_logged(REG_IRQ_STATUS, 64'(dropped), n);
+    check_moves("IRQ", irq_moves, n + latency + 1, n, "SETUP_DROPPED cleared again");
+    check_pins(1, 1, "SETUP_DROPPED cleared again");
+
+    // EPOCH pulses low and RESULTS drives IRQ low, with both bits set
+    bring_up(mask, 8, results);
+    check_pins(1, 1, "capture started with POLARITY = 3");
+    pulses = epoch_pulses;
+    clear_pin_log();
+    wait_results(model.results_count + 2);
+    pin_log = 0;
+    monitored = logged_pulses(1, "tracking with EPOCH_LOW = 1");
+    $display("%0.1f us tracking with POLARITY = 3: %0d EPOCH pulses low for 64 edges, %0d taken by the monitor, IRQ moved %0d times",
+             $realtime / 1000.0, monitored, epoch_pulses - pulses, irq_moves.size());
+    if (monitored < 2 || epoch_pulses - pulses != monitored)
+      fail($sformatf("tracking with EPOCH_LOW = 1: %0d pulses at the pin, %0d at the monitor, expected at least 2 and the same",
+                     monitored, epoch_pulses - pulses));
+    if (irq !== 0 || irq_moves.size() != 1)
+      fail($sformatf("RESULTS with IRQ_LOW = 1: IRQ %b after %0d moves, expected 0 after one", irq, irq_moves.size()));
+    check_irq_status(6'b111111, "RESULTS with IRQ_LOW = 1");
+    write_logged(REG_IRQ_STATUS, 64'(results), n);
+    check_moves("IRQ", irq_moves, n + latency + 1, n, "RESULTS cleared with IRQ_LOW = 1");
+    write_reg(REG_IRQ_ENABLE, 64'b0, GUARD_NONE);
+    check_host_bank("tracking with POLARITY = 3");
+
+    // EPOCH_LOW cleared and set again between pulses, as the host must
+    wait_epoch_rest("before EPOCH_LOW is cleared");
+    write_polarity(64'h1, latency, "EPOCH_LOW cleared between pulses");
+    pulses = epoch_pulses;
+    clear_pin_log();
+    wait_results(model.results_count + 2);
+    pin_log = 0;
+    monitored = logged_pulses(0, "tracking with EPOCH_LOW = 0");
+    $display("%0.1f us tracking with POLARITY = 1: %0d EPOCH pulses high for 64 edges, %0d taken by the monitor",
+             $realtime / 1000.0, monitored, epoch_pulses - pulses);
+    if (monitored < 2 || epoch_pulses - pulses != monitored)
+      fail($sformatf("tracking with EPOCH_LOW = 0: %0d pulses at the pin, %0d at the monitor, expected at least 2 and the same",
+                     monitored, epoch_pulses - pulses));
+    if (irq_moves.size() != 0) fail($sformatf("IRQ moved %0d times with IRQ_ENABLE = 0", irq_moves.size()));
+    wait_epoch_rest("before EPOCH_LOW is set again");
+    write_polarity(64'h3, latency, "EPOCH_LOW set between pulses");
+    track_and_check("tracking after the POLARITY writes", 1);
+
+    // stop the capture after its last block, with the pins at rest
+    stop_sample_clock();
+    #(PUSH_DELAY + 1500.0);
+    model_sync();
+    set_control(64'h00, GUARD_NONE);
+    capture_on = 0;
+    sample_enable = 1;
+    wait (sample_running);
+    #1000;
+
+    // BIST, then TRACK_RESET and CAPTURE_RESET pulses, move neither pin
+    start_hold(1, 1, "BIST, TRACK_RESET and CAPTURE_RESET with POLARITY = 3");
+    write_reg(REG_BIST, 64'b1, GUARD_NONE);
+    n = core_cycles;
+    while (bist_done !== 1 && core_cycles < n + 40000) @(posedge core_clk);
+    if (bist_done !== 1) fail("BIST_DONE did not rise with POLARITY = 3");
+    model.irq_status[IRQ_BIST_DONE] = 1;
+    check_polarity(2'b11, "after BIST");
+    set_control(64'h10, GUARD_NONE);
+    read_reg(REG_CONTROL, data);
+    if (data !== 64'h10) fail($sformatf("CONTROL %h during TRACK_RESET", data));
+    set_control(64'h00, GUARD_NONE);
+    set_control(64'h20, GUARD_NONE);
+    read_reg(REG_CONTROL, data);
+    if (data !== 64'h20) fail($sformatf("CONTROL %h during CAPTURE_RESET", data));
+    set_control(64'h00, GUARD_NONE);
+    set_control(64'h30, GUARD_NONE);
+    set_control(64'h00, GUARD_NONE);
+    repeat (200) @(posedge core_clk);
+    check_polarity(2'b11, "after TRACK_RESET and CAPTURE_RESET");
+    check_irq_status(6'b111111, "BIST_DONE with IRQ_ENABLE = 0");
+    end_hold("BIST, TRACK_RESET and CAPTURE_RESET with POLARITY = 3");
+
+    // RST_N clears POLARITY and drives both pins low
+    pulse_reset();
+    #100;
+    check_pins(0, 0, "after RST_N with POLARITY = 3");
+    start_hold(0, 0, "after the second RST_N");
+    check_polarity(2'b00, "after the second RST_N");
+    check_revision("after the second RST_N");
+    end_hold("after the second RST_N");
+  endtask
+
   // minimal tracking after a reset: two channels, compared over a few epochs
   task automatic track_and_check(string what, int epochs = 3);
     wait_results(model.results_count + epochs);
@@ -2447,7 +2770,7 @@
 
     // unmapped addresses read as zero and ignore writes, and alias nothing
     begin
-      bit [15:0] unmapped [8] = '{16'h000B, 16'h00FF, 16'h0102, 16'h0FFF, 16'h1100, 16'h2140, 16'h3100, 16'hFFFF};
+      bit [15:0] unmapped [8] = '{16'h000C, 16'h00FF, 16'h0102, 16'h0FFF, 16'h1100, 16'h2140, 16'h3100, 16'hFFFF};
       foreach (unmapped[k]) begin
         write_reg(unmapped[k], '1, GUARD_NONE);
         check_word(unmapped[k], "unmapped address");
@@ -2485,11 +2808,14 @@
         run_overrun();
         restart_run("sample_lost");
         run_sample_lost();
+        restart_run("pin_polarity");
+        run_pin_polarity();
       end
       "reset_rst": run_reset_rst();
       "reset_soft": run_reset_soft();
       "reset_csn": run_reset_csn();
       "sample_lost": run_sample_lost();
+      "pin_polarity": run_pin_polarity();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
