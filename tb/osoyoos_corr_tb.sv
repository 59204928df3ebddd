// Chip testbench

`timescale 1ns/1ps

module osoyoos_corr_tb;

  import corr_model_pkg::*;
  import gps_signal_pkg::*;

  localparam realtime FRAME_TAKE = 3520.0;
  localparam realtime FRAME_TIME = 3600.0;
  localparam realtime REQUEST_TIME = 960.0;
  // A block reaches the core about 85 ns after its last sample. Writes end outside
  // GUARD_BEFORE to GUARD_AFTER around that sample, and the block goes to the model
  // PUSH_DELAY after it, so the model takes blocks and writes in the chip's order.
  localparam realtime GUARD_BEFORE = 150.0;
  localparam realtime GUARD_AFTER = 320.0;
  localparam realtime PUSH_DELAY = 310.0;
  localparam realtime EPOCH_WINDOW = 900.0;
  localparam realtime RESET_LENGTH = 245.0;

  localparam int GUARD_NONE = 0;
  localparam int GUARD_ARRIVAL = 1;
  localparam int GUARD_UPDATE = 2;

  localparam int EV_BLOCK = 0;
  localparam int EV_WRITE = 1;
  localparam int EV_RESET = 2;

  localparam int ST_ACCEPTED = 0;
  localparam int ST_PENDING = 1;
  localparam int ST_UNKNOWN = 2;
  localparam int ST_DROPPED = 3;
  localparam int ST_IGNORED = 4;

  // pins
  logic core_clk = 0;
  logic rst_n = 1;
  logic sample_clk = 0;
  logic [1:0] i_pin = 0;
  logic [1:0] q_pin = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire sclk;
  wire cs_n;
  wire mosi;
  wire miso;
  wire irq;
  wire epoch_pin;
  wire bist_done;
  wire [3:0] scan_out;

  osoyoos_corr dut (
    .CORE_CLK(core_clk),
    .RST_N(rst_n),
    .SAMPLE_CLK(sample_clk),
    .I(i_pin),
    .Q(q_pin),
    .SCLK(sclk),
    .CS_N(cs_n),
    .MOSI(mosi),
    .MISO(miso),
    .IRQ(irq),
    .EPOCH(epoch_pin),
    .TEST_MODE(test_mode),
    .SCAN_EN(scan_en),
    .SCAN_IN(scan_in),
    .SCAN_OUT(scan_out),
    .BIST_DONE(bist_done)
  );

  spi_host u_spi (
    .sclk(sclk),
    .cs_n(cs_n),
    .mosi(mosi),
    .miso(miso),
    .test_clk(core_clk)
  );

  typedef struct {
    int kind;
    bit [15:0] address;
    bit [63:0] data;
    int id;
  } tb_event_t;

  corr_model model;
  bit powered = 0;
  gps_sky sky;
  string test_name = "workload";
  int errors = 0;
  int compared_words = 0;
  int compared_dumps = 0;
  realtime watchdog_ns = 3.0e6;

  // clocks
  real core_period = 7.518;
  real sample_period = 61.095;
  real fast_period = 12.0;
  longint fast_from = -1;
  longint fast_to = -1;
  bit sample_enable = 1;
  bit sample_running = 0;
  realtime next_rise_time = 0;
  longint core_cycles = 0;

  always #(core_period / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycles++;

  // sample stream and capture bookkeeping
  longint global_sample = 0;
  bit capture_on = 0;
  int capture_edges = 0;
  int capture_serial = 0;
  int in_block = 0;
  longint cap_samples = 0;
  int cap_blocks = 0;
  int cap_processed = 0;
  bit [63:0] block_word = 0;
  int next_status = ST_ACCEPTED;
  realtime unknown_from = -1.0;
  realtime unknown_to = -1.0;
  realtime cap_edge[$];

  bit [63:0] blk_data[$];
  realtime blk_edge[$];
  int blk_capture[$];
  int blk_serial[$];
  int blk_status[$];
  bit blk_queued[$];

  tb_event_t events[$];

  // EPOCH pin monitor
  realtime epoch_rises[$];
  realtime epoch_windows[$];
  int epoch_high = 0;
  int epoch_pulses = 0;

  // register shadows and plan
  bit [63:0] control_shadow = 0;
  bit [63:0] gains = 0;
  int chan_sat[CHANNELS];
  int chan_prn[CHANNELS];
  real chan_code_offset[CHANNELS];
  real chan_carrier_offset[CHANNELS];
  bit [63:0] chan_los[CHANNELS];

  // clock and stream processes

  function automatic real period_now();
    if (capture_on && cap_samples >= fast_from && cap_samples < fast_to) return fast_period;
    return sample_period;
  endfunction

  initial begin
    forever begin
      realtime half;
      if (!sample_enable) begin
        sample_running = 0;
        wait (sample_enable);
      end
      sample_running = 1;
      half = period_now() / 2.0;
      next_rise_time = $realtime + half;
      #(half);
      sample_clk = 1;
      sample_rise();
      #(half);
      sample_clk = 0;
      {i_pin, q_pin} = sky == null ? 4'b0 : sky.sample(global_sample);
    end
  end

  task automatic sample_rise();
    global_sample++;
    if (!capture_on) return;
    capture_edges++;
    if (capture_edges < 3) return;
    if (in_block == 0) block_word = 0;
    block_word[4 * in_block +: 4] = {i_pin, q_pin};
    in_block++;
    cap_samples++;
    if (in_block == 16) begin
      in_block = 0;
      finish_block();
    end
  endtask

  task automatic finish_block();
    int id = blk_data.size();
    realtime now = $realtime;
    blk_data.push_back(block_word);
    blk_edge.push_back(now);
    blk_capture.push_back(cap_blocks);
    blk_serial.push_back(capture_serial);
    blk_queued.push_back(0);
    if (now >= unknown_from && now <= unknown_to) blk_status.push_back(ST_UNKNOWN);
    else blk_status.push_back(next_status);
    cap_edge.push_back(now);
    cap_blocks++;
    fork
      begin
        #(PUSH_DELAY);
        blk_queued[id] = 1;
        events.push_back('{kind: EV_BLOCK, address: 0, data: 0, id: id});
        model_sync();
      end
    join_none
  endtask

  // the host keeps CS_N high while RST_N is low
  always @(negedge rst_n) if (cs_n !== 1'b1) fail("RST_N fell with CS_N low");
  always @(negedge cs_n) if (rst_n !== 1'b1) fail("CS_N fell with RST_N low");

  // EPOCH monitor

  // pulses before the first reset are not judged
  always @(posedge epoch_pin) begin
    if (rst_n && powered && model != null) begin
      epoch_pulses++;
      if (epoch_windows.size() > 0) check_epoch(epoch_windows.pop_front(), $realtime);
      else epoch_rises.push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    if (epoch_pin) epoch_high++;
    else if (epoch_high != 0) begin
      if (epoch_high != 64 && rst_n && powered) fail($sformatf("EPOCH was high for %0d core cycles, not 64", epoch_high));
      epoch_high = 0;
    end
  end

  function automatic void expect_epoch(realtime last_edge);
    if (epoch_rises.size() > 0) check_epoch(last_edge, epoch_rises.pop_front());
    else epoch_windows.push_back(last_edge);
  endfunction

  realtime epoch_delay_min = 1.0e9;
  realtime epoch_delay_max = 0.0;

  function automatic void check_epoch(realtime last_edge, realtime rise);
    if (rise - last_edge < epoch_delay_min) epoch_delay_min = rise - last_edge;
    if (rise - last_edge > epoch_delay_max) epoch_delay_max = rise - last_edge;
    if (rise < last_edge || rise > last_edge + EPOCH_WINDOW)
      fail($sformatf("EPOCH rose at %0.1f ns, but block 0 had its last sample at %0.1f ns", rise, last_edge));
  endfunction

  // Look for EPOCH pulses without a block 0 and block 0s without a pulse
  function automatic void check_epoch_monitor();
    foreach (events[k]) if (events[k].kind == EV_BLOCK) return;
    if (epoch_rises.size() > 0 && epoch_rises[0] + 1500.0 < $realtime) begin
      fail($sformatf("EPOCH rose at %0.1f ns with no block 0 in the model", epoch_rises[0]));
      void'(epoch_rises.pop_front());
    end
    if (epoch_windows.size() > 0 && epoch_windows[0] + 1500.0 < $realtime) begin
      fail($sformatf("no EPOCH pulse for the block 0 that ended at %0.1f ns", epoch_windows[0]));
      void'(epoch_windows.pop_front());
    end
  endfunction

  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns (%s): %s", $realtime, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    check_epoch_monitor();
    if (u_spi.miso_errors != 0) fail($sformatf("MISO was not 0 outside read data %0d times", u_spi.miso_errors));
    $display("run %s: %0d words and %0d dumps compared, %0d model blocks, %0d results, %0d EPOCH pulses, %0.1f us",
             test_name, compared_words, compared_dumps, model.accepted_blocks, model.results_count,
             epoch_pulses, $realtime / 1000.0);
    if (epoch_delay_max > 0.0)
      $display("EPOCH rose %0.1f to %0.1f ns after the last sample of block 0", epoch_delay_min, epoch_delay_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) #10000;
    $display("BENCH FAIL %s: watchdog at %0.1f us", test_name, $realtime / 1000.0);
    $finish;
  end

  // model event queue

  function automatic void model_sync();
    while (events.size() > 0) begin
      tb_event_t ev = events[0];
      if (ev.kind == EV_BLOCK) begin
        int status = blk_status[ev.id];
        if (status == ST_PENDING || status == ST_UNKNOWN) return;
        void'(events.pop_front());
        if (blk_serial[ev.id] == capture_serial) cap_processed = blk_capture[ev.id] + 1;
        if (status == ST_DROPPED) model.dropped_block(longint'(blk_capture[ev.id]));
        else if (status == ST_ACCEPTED) begin
          block_info_t info = model.block(blk_data[ev.id]);
          if (!info.discarded) begin
            if (info.first) expect_epoch(blk_edge[ev.id]);
          end
        end
      end else begin
        void'(events.pop_front());
        if (ev.kind == EV_WRITE) model.write(ev.address, ev.data);
        else if (ev.kind == EV_RESET) model.chip_reset();
      end
    end
  endfunction

  function automatic bit events_waiting();
    return events.size() > 0;
  endfunction

  // block timing prediction

  // last-sample edge of capture block b of the current capture, recorded or predicted
  function automatic realtime block_edge(int b);
    longint s;
    int lead;
    if (b < cap_edge.size()) return cap_edge[b];
    if (!capture_on || !sample_running) return 1.0e12;
    lead = capture_edges >= 2 ? 0 : 2 - capture_edges;
    s = 16 * longint'(b) + 15;
    return next_rise_time + real'(lead + s - cap_samples) * sample_period;
  endfunction

  // position in its epoch of capture block b, if every block up to it is accepted
  function automatic int block_position(int b, output int length);
    int p;
    length = 0;
    if (events_waiting()) return -1;
    if (model.control[CONTROL_TRACK_RESET] || model.halted) return -1;
    p = model.block_index;
    length = model.started ? model.epoch_length : model.epoch_blocks;
    for (int k = cap_processed; k < b; k++) begin
      p++;
      if (p == length) begin
        p = 0;
        length = model.epoch_blocks;
      end
    end
    if (p == 0) length = model.epoch_blocks;
    return p;
  endfunction

  // first capture block that sees a write taking effect at time t, or -1 inside a guard zone
  function automatic int block_after(realtime t);
    int start = cap_edge.size() > 0 ? cap_edge.size() - 1 : 0;
    for (int b = start; b < start + 4000; b++) begin
      realtime e = block_edge(b);
      if (t > e - GUARD_BEFORE && t < e + GUARD_AFTER) return -1;
      if (e - GUARD_BEFORE >= t) return b;
    end
    return -1;
  endfunction

  function automatic bit time_allowed(realtime t, int guard);
    int b;
    int p;
    int length;
    if (guard == GUARD_NONE || !capture_on || !sample_running) return 1;
    b = block_after(t);
    if (b < 0) return 0;
    if (guard == GUARD_ARRIVAL) return 1;
    p = block_position(b, length);
    if (p < 0) return 1;
    return !(p == length - 1 || p <= 3);
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // SPI access. Every frame, with its guard and its model update, runs in this one
  // process, which keeps the simulator from copying it into each caller.

  localparam int OP_WRITE = 0;
  localparam int OP_WRITE_AT = 1;
  localparam int OP_READ = 2;
  localparam int OP_RAW = 3;

  bit spi_go = 0;
  int spi_op = 0;
  int spi_guard = 0;
  bit [7:0] spi_command = 0;
  bit [15:0] spi_address = 0;
  bit [63:0] spi_data = 0;
  bit [63:0] spi_result = 0;
  int spi_stop_edge = 0;
  realtime spi_stop_delay = 0.0;
  realtime spi_time = 0.0;
  bit spi_expected_known = 0;
  bit [63:0] spi_expected = 0;

  // set-up words of disabled channels and interrupt enables need only keep clear of block arrivals
  function automatic int default_guard(bit [15:0] address);
    if (address[15:8] == WIN_SETUP[15:8] || address == REG_IRQ_ENABLE || address == REG_BIST) return GUARD_ARRIVAL;
    return GUARD_UPDATE;
  endfunction

  initial begin
    forever begin
      realtime start;
      bit [63:0] unused;
      wait (spi_go);
      model_sync();
      start = $realtime;
      if (spi_op == OP_WRITE) begin
        while (!time_allowed(start + FRAME_TAKE, spi_guard) && start < $realtime + 100.0e3) start += 10.0;
      end else if (spi_op == OP_WRITE_AT) begin
        start = spi_time - FRAME_TAKE;
        if (start < $realtime) fail($sformatf("write to %h planned for %0.1f ns is too late", spi_address, spi_time));
      end else if (spi_op == OP_READ) begin
        while (!time_allowed(start + REQUEST_TIME + 40.0, spi_guard) && start < $realtime + 100.0e3) start += 10.0;
      end
      if (start >= $realtime + 100.0e3) fail($sformatf("no safe time for an access to %h", spi_address));
      wait_until(start);
      if (spi_op == OP_READ) begin
        spi_expected_known = 0;
        fork
          u_spi.frame(8'h80, spi_address, 64'b0, spi_result);
          begin
            // the model's view of the word when the request reaches the core
            #(REQUEST_TIME + 40.0);
            model_sync();
            spi_expected_known = expected_value(spi_address, spi_expected);
          end
        join
      end else begin
        u_spi.frame(spi_command, spi_address, spi_data, spi_result, spi_stop_edge, spi_stop_delay);
        if (spi_op != OP_RAW) begin
          events.push_back('{kind: EV_WRITE, address: spi_address, data: spi_data, id: 0});
          model_sync();
        end
      end
      spi_go = 0;
    end
  end

  task automatic spi_request(int op, bit [7:0] command, bit [15:0] address, bit [63:0] data, int guard,
                             realtime at_time = 0.0, int stop_edge = 0, realtime stop_delay = 0.0);
    spi_op = op;
    spi_command = command;
    spi_address = address;
    spi_data = data;
    spi_guard = guard;
    spi_time = at_time;
    spi_stop_edge = stop_edge;
    spi_stop_delay = stop_delay;
    spi_go = 1;
    wait (!spi_go);
  endtask

  // frame with no guard and no model update, possibly cut by CS_N
  task automatic spi_frame(bit [7:0] command, bit [15:0] address, bit [63:0] data, output bit [63:0] result,
                           input int stop_edge = 0, input realtime stop_delay = 0.0);
    spi_request(OP_RAW, command, address, data, GUARD_NONE, 0.0, stop_edge, stop_delay);
    result = spi_result;
  endtask

  task automatic push_write(bit [15:0] address, bit [63:0] data);
    events.push_back('{kind: EV_WRITE, address: address, data: data, id: 0});
    model_sync();
  endtask

  task automatic write_reg(bit [15:0] address, bit [63:0] data, int guard = -1);
    spi_request(OP_WRITE, 8'h00, address, data, guard < 0 ? default_guard(address) : guard);
  endtask

  // write whose 88th bit falls at time t, with no guard
  task automatic write_at(bit [15:0] address, bit [63:0] data, realtime t);
    spi_request(OP_WRITE_AT, 8'h00, address, data, GUARD_NONE, t);
  endtask

  // write that takes effect at the next block with the given position in its epoch
  task automatic write_for_position(bit [15:0] address, bit [63:0] data, int position);
    model_sync();
    write_at(address, data, position_time(position));
  endtask

  function automatic realtime position_time(int position);
    int length;
    for (int b = cap_edge.size() + 1; b < cap_edge.size() + 4000; b++) begin
      if (block_position(b, length) == position) begin
        realtime t = (block_edge(b - 1) + GUARD_AFTER + block_edge(b) - GUARD_BEFORE) / 2.0;
        if (t - FRAME_TAKE > $realtime + 1.0) return t;
      end
    end
    return 0.0;
  endfunction

  task automatic read_word(bit [15:0] address, output bit [63:0] data, output bit [63:0] expected,
                           output bit known, input int guard = GUARD_NONE);
    spi_request(OP_READ, 8'h80, address, 64'b0, guard);
    data = spi_result;
    expected = spi_expected;
    known = spi_expected_known;
  endtask

  task automatic read_reg(bit [15:0] address, output bit [63:0] data, input int guard = GUARD_NONE);
    bit [63:0] expected;
    bit known;
    read_word(address, data, expected, known, guard);
  endtask

  // read and compare with the model where it knows the word
  task automatic check_word(bit [15:0] address, string what, input int guard = GUARD_NONE);
    bit [63:0] data;
    bit [63:0] expected;
    bit known;
    read_word(address, data, expected, known, guard);
    if (!known) return;
    compared_words++;
    if (data !== expected) fail($sformatf("%s at %h read %h, model %h", what, address, data, expected));
  endtask

  function automatic bit expected_value(bit [15:0] address, output bit [63:0] value);
    if (address == REG_STATUS) begin
      value = {16'b0, model.host_epoch, 13'b0, model.halted, 1'b0, 1'(model.host_bank)};
      return model.host_epoch_known;
    end
    if (address == REG_IRQ_STATUS) begin
      value = 64'(model.irq_status);
      return 1;
    end
    return model.expected_register(address, value);
  endfunction

  // register bits that the model knows without an epoch number
  task automatic check_status(string what);
    bit [63:0] data;
    bit [63:0] expected;
    bit known;
    read_word(REG_STATUS, data, expected, known, GUARD_UPDATE);
    compared_words++;
    if (data[0] !== expected[0] || data[2] !== expected[2])
      fail($sformatf("%s: STATUS %h, model host bank %0d halted %0d", what, data, expected[0], expected[2]));
    if (known && data[47:16] !== expected[47:16])
      fail($sformatf("%s: STATUS epoch %0d, model %0d", what, data[47:16], expected[47:16]));
  endtask

  task automatic check_irq_status(bit [4:0] mask, string what);
    bit [63:0] data;
    bit [63:0] expected;
    bit known;
    bit pin;
    read_word(REG_IRQ_STATUS, data, expected, known, GUARD_UPDATE);
    compared_words++;
    if ((data[4:0] & mask) !== (expected[4:0] & mask))
      fail($sformatf("%s: IRQ_STATUS %b, model %b (bits %b)", what, data[4:0], expected[4:0], mask));
    pin = (data[4:0] & model.irq_enable) != 0;
    if (irq !== pin) fail($sformatf("%s: IRQ pin %b with IRQ_STATUS %b and IRQ_ENABLE %b", what, irq, data[4:0], model.irq_enable));
  endtask

  task automatic clear_irq(bit [4:0] bits);
    write_reg(REG_IRQ_STATUS, 64'(bits));
  endtask

  task automatic set_control(bit [63:0] value, int guard = GUARD_UPDATE);
    control_shadow = value;
    write_reg(REG_CONTROL, value, guard);
  endtask

  task automatic set_freeze(bit on);
    bit [63:0] value = control_shadow;
    value[CONTROL_FREEZE] = on;
    set_control(value);
  endtask

  // host bank against the model, frozen while it is read when epochs are short
  task automatic check_host_bank(string what);
    int addresses[$];
    bit freeze = !control_shadow[CONTROL_FREEZE] && (model.epoch_length < 400 || model.epoch_blocks < 400);
    bit [63:0] first_word = 0;
    bit [63:0] last_word = 0;
    int earlier = compared_words;
    if (freeze) set_freeze(1);
    model_sync();
    for (int a = 0; a < 256; a++) if (model.bank_known[model.host_bank][a]) addresses.push_back(a);
    foreach (addresses[k]) begin
      bit [63:0] data;
      bit [63:0] expected;
      bit known;
      read_word(WIN_EPOCH + 16'(addresses[k]), data, expected, known, control_shadow[CONTROL_FREEZE] ? GUARD_NONE : GUARD_UPDATE);
      if (addresses[k] == 0) first_word = data;
      if (addresses[k] == 255) last_word = data;
      if (!known) continue;
      compared_words++;
      if (addresses[k] >= 1 && addresses[k] < model.result_address) compared_dumps++;
      if (data !== expected) fail($sformatf("%s: host bank word %0d read %h, model %h", what, addresses[k], data, expected));
    end
    if (first_word !== last_word) fail($sformatf("%s: host bank words 0 and 255 differ, %h and %h", what, first_word, last_word));
    $display("%0.1f us %s: host bank %0d, epoch %0d, %0d words compared, corrections %h %h", $realtime / 1000.0, what,
             model.host_bank, model.host_epoch, compared_words - earlier,
             model.bank[model.host_bank][model.result_address + 2], model.bank[model.host_bank][model.result_address + 3]);
    if (freeze) set_freeze(0);
  endtask

  // stimulus plan

  task automatic plan_sky();
    real azimuth [6] = '{0.3, 1.4, 2.2, 3.5, 4.4, 5.6};
    real elevation [6] = '{1.2, 0.5, 0.9, 0.3, 0.7, 1.0};
    real offsets [8] = '{0.0, 0.25, -0.25, 0.5, -0.5, 0.0, 2.0, 0.0};
    sky = new();
    sky.add(3, 0.40, -3200.0, 100.3, 0.10);
    sky.add(7, 0.14, -1150.0, 377.8, 0.70);
    sky.add(12, 0.12, 420.0, 512.1, 0.33);
    sky.add(19, 0.10, 1830.0, 745.55, 0.90);
    sky.add(24, 0.09, 2950.0, 901.2, 0.55);
    sky.add(31, 0.08, 4100.0, 23.9, 0.20);
    for (int g = 0; g < CHANNELS; g++) begin
      int k = g % 6;
      int variant = g / 6;
      real ux = $cos(elevation[k]) * $cos(azimuth[k]);
      real uy = $cos(elevation[k]) * $sin(azimuth[k]);
      real uz = $sin(elevation[k]);
      chan_sat[g] = k;
      chan_prn[g] = variant == 5 ? 32 : sky.prn[k];
      chan_code_offset[g] = offsets[variant];
      chan_carrier_offset[g] = variant == 7 ? 150.0 : 0.0;
      chan_los[g] = {16'(int'(32767.0 * ux)), 16'(int'(32767.0 * uy)), 16'(int'(32767.0 * uz)), 16'b0};
    end
    // Large gains in the short runs make every rate switch visible in the sums and
    // code phases within one block; the workload keeps a moderate loop.
    if (test_name == "workload") gains = {32'b0, 16'd10894, 8'(-4), 8'(8)};
    else gains = {32'b0, 16'd10894, 8'(-30), 8'(60)};
  endtask

  function automatic bit [63:0] rate_of(int g);
    int k = chan_sat[g];
    return {rate_word(sky.carrier_step(k, chan_carrier_offset[g])), rate_word(sky.code_step(k))};
  endfunction

  task automatic load_param(int g);
    write_reg(WIN_PARAM + 16'(g), rate_of(g));
    write_reg(WIN_PARAM + 16'h40 + 16'(g), chan_los[g]);
  endtask

  // phase and generator words that put channel g on its satellite at global sample n
  function automatic void setup_words(int g, longint n, output bit [63:0] phase_word, output bit [63:0] generator);
    int k = chan_sat[g];
    real phase = sky.code_phase(k, n) + chan_code_offset[g];
    int chip;
    bit [31:0] fraction;
    phase = phase - 1023.0 * $floor(phase / 1023.0);
    chip = int'($floor(phase));
    fraction = 32'(longint'((phase - real'(chip)) * TWO_32));
    phase_word = {rate_word(sky.carrier_phase(k, n)), fraction};
    generator = generator_word(chan_prn[g], chip);
  endfunction

  task automatic setup_channel(int g, longint n, bit [63:0] rate = 0);
    bit [63:0] phase_word;
    bit [63:0] generator;
    setup_words(g, n, phase_word, generator);
    if (rate == 0) rate = rate_of(g);
    write_reg(WIN_SETUP + 16'(4 * g + 1), phase_word);
    write_reg(WIN_SETUP + 16'(4 * g + 2), generator);
    write_reg(WIN_SETUP + 16'(4 * g + 3), rate);
  endtask

  // global sample index of the first sample of capture block b, predicted
  function automatic longint block_first_sample(int b);
    longint first = global_sample + (capture_edges >= 2 ? 0 : 2 - capture_edges);
    return first + 16 * longint'(b) - cap_samples;
  endfunction

  task automatic stop_sample_clock();
    sample_enable = 0;
    wait (!sample_running);
  endtask

  // Start the capture with SAMPLE_CLK stopped during the write, so that
  // sample 0 is the one taken at the third rising edge after the restart
  task automatic start_capture(bit [63:0] value);
    stop_sample_clock();
    control_shadow = value;
    write_reg(REG_CONTROL, value, GUARD_NONE);
    #200;
    capture_on = 1;
    capture_edges = 0;
    capture_serial++;
    in_block = 0;
    cap_samples = 0;
    cap_blocks = 0;
    cap_processed = 0;
    cap_edge.delete();
    sample_enable = 1;
    wait (sample_running);
  endtask

  // RST_N at its minimum length with both clocks running
  task automatic pulse_reset(realtime length = RESET_LENGTH, bit on_falling_edge = 0);
    rst_n = 0;
    for (int id = 0; id < blk_queued.size(); id++) if (!blk_queued[id]) blk_status[id] = ST_IGNORED;
    events.push_back('{kind: EV_RESET, address: 0, data: 0, id: 0});
    capture_on = 0;
    control_shadow = 0;
    epoch_rises.delete();
    epoch_windows.delete();
    #(length / 2.0);
    if (miso !== 0 || irq !== 0 || epoch_pin !== 0 || bist_done !== 0)
      fail($sformatf("during RST_N MISO %b IRQ %b EPOCH %b BIST_DONE %b", miso, irq, epoch_pin, bist_done));
    #(length / 2.0);
    if (on_falling_edge) @(negedge core_clk);
    rst_n = 1;
    model_sync();
  endtask

  // reset values at the registers
  task automatic check_reset_values(string what, bit [63:0] gains_now = LOOP_GAINS_RESET);
    bit [63:0] data;
    read_reg(REG_CONTROL, data);
    if (data !== 0) fail($sformatf("%s: CONTROL %h after reset", what, data));
    read_reg(REG_CHAN_ENABLE, data);
    if (data !== 0) fail($sformatf("%s: CHAN_ENABLE %h after reset", what, data));
    read_reg(REG_EPOCH_BLOCKS, data);
    if (data !== 1023) fail($sformatf("%s: EPOCH_BLOCKS %0d after reset", what, data));
    read_reg(REG_LOOP_GAINS, data);
    if (data !== gains_now) fail($sformatf("%s: LOOP_GAINS %h, expected %h", what, data, gains_now));
    read_reg(REG_IRQ_ENABLE, data);
    if (data !== 0) fail($sformatf("%s: IRQ_ENABLE %h after reset", what, data));
    read_reg(REG_OVERRUN, data);
    if (data !== 0) fail($sformatf("%s: OVERRUN %h after reset", what, data));
    compared_words += 6;
  endtask

  task automatic power_on();
    bit [63:0] id;
    // Pulse RST_N once, let every reset synchronizer release (SCLK clocked
    // with CS_N high), and only then give the reset that counts. A simulation
    // from a random start clears an asynchronous reset only on an edge, and a
    // synchronizer that starts low would give its domain none. TEST_MODE is
    // high for the first pulse, so that RST_N reaches every domain and lane
    // directly and falls before the first CORE_CLK edge; a lane synchronizer
    // that starts high would otherwise run the lane on its random state.
    test_mode = 1;
    #1;
    rst_n = 0;
    #100;
    rst_n = 1;
    #100;
    test_mode = 0;
    u_spi.idle_clocks(4);
    #200;
    powered = 1;
    pulse_reset(300.0);
    #100;
    read_reg(REG_ID, id);
    if (id[63:4] !== ID_BASE[63:4] || id[3:0] < 3 || id[3:0] > 7) fail($sformatf("ID reads %h", id));
    model = new(id[3:0] >= 3 && id[3:0] <= 7 ? int'(id[3:0]) : 5);
    $display("ID %h, NUM_TAPS %0d, %0d beats a dump", id, model.num_taps, model.beats);
  endtask

  // Load channels with SAMPLE_CLK stopped and start the capture; the channels start at block 1
  task automatic bring_up(bit [47:0] mask, int blocks, bit [4:0] irq_bits, bit params = 1);
    longint first;
    stop_sample_clock();
    first = global_sample + 2 + 16;
    for (int g = 0; g < CHANNELS; g++) begin
      if (!mask[g]) continue;
      if (params) load_param(g);
      setup_channel(g, first);
    end
    write_reg(REG_LOOP_GAINS, gains);
    write_reg(REG_IRQ_ENABLE, 64'(irq_bits));
    write_reg(REG_EPOCH_BLOCKS, 64'(blocks));
    write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    start_capture(64'b1);
  endtask

  task automatic wait_results(int count, realtime limit = 2.0e6);
    realtime start = $realtime;
    model_sync();
    while (model.results_count < count) begin
      #200;
      model_sync();
      if ($realtime - start > limit) begin
        fail($sformatf("no results for epoch %0d after %0.1f us", count - 1, limit / 1000.0));
        return;
      end
    end
    // the engine finishes about 250 core cycles after block 0
    #3000;
    model_sync();
  endtask

  task automatic wait_blocks(int count);
    int target = model.accepted_blocks + count;
    while (model.accepted_blocks < target) begin
      #200;
      model_sync();
    end
  endtask

  // correlation amplitude of tap t in channel g's last dump, from the sums before saturation
  function automatic real tap_amplitude(int g, int t);
    real i = real'(model.dump_sum[g][2 * t]);
    real q = real'(model.dump_sum[g][2 * t + 1]);
    return $sqrt(i * i + q * q);
  endfunction

  // Expected amplitude of tap t of channel g, relative to an aligned peak. The code
  // correlates in a triangle one chip to each side, and tap t runs PROMPT_TAP - t
  // half chips ahead of the prompt, which leads the signal by the channel's code
  // offset.
  function automatic real tap_shape(int g, int t);
    real x = chan_code_offset[g] + 0.5 * real'(model.prompt_tap - t);
    if (x < 0.0) x = -x;
    return x < 1.0 ? 1.0 - x : 0.0;
  endfunction

  function automatic bit on_satellite(int g);
    return chan_prn[g] == sky.prn[chan_sat[g]];
  endfunction

  // The model must see its own satellites. Every channel on its satellite's code
  // follows the triangle at its offset, tap by tap within the noise and the code's
  // side lobes, and over all taps within the noise alone. Aligned channels also
  // peak at the prompt, well above the taps a chip or more away.
  task automatic check_correlation();
    real noise = 0.0;
    int noise_taps = 0;
    real peak[CHANNELS];
    real satellite_peak[16];
    real spread = 0.0;
    int spread_taps = 0;
    real worst = 0.0;
    int worst_channel = 0;

    // noise amplitude from the wrong-PRN channels
    for (int g = 0; g < CHANNELS; g++) begin
      if (on_satellite(g)) continue;
      for (int t = 0; t < model.num_taps; t++) begin
        noise += tap_amplitude(g, t) ** 2;
        noise_taps++;
      end
    end
    noise = $sqrt(noise / real'(noise_taps > 0 ? noise_taps : 1));
    if (noise_taps == 0 || noise < 100.0) begin
      fail($sformatf("model noise amplitude %0.0f over %0d wrong-PRN taps", noise, noise_taps));
      return;
    end

    // fit each channel's peak amplitude to its triangle
    foreach (satellite_peak[k]) satellite_peak[k] = 0.0;
    for (int g = 0; g < CHANNELS; g++) begin
      real fit = 0.0;
      real norm = 0.0;
      peak[g] = 0.0;
      if (!on_satellite(g)) continue;
      for (int t = 0; t < model.num_taps; t++) begin
        fit += tap_amplitude(g, t) * tap_shape(g, t);
        norm += tap_shape(g, t) ** 2;
      end
      if (norm == 0.0) continue;
      peak[g] = fit / norm;
      if (peak[g] > satellite_peak[chan_sat[g]]) satellite_peak[chan_sat[g]] = peak[g];
      if (peak[g] < 4.0 * noise)
        fail($sformatf("model correlation of channel %0d (PRN %0d): peak %0.0f, noise %0.0f", g, chan_prn[g], peak[g], noise));
    end

    for (int g = 0; g < CHANNELS; g++) begin
      string taps = "";
      real allowed = 0.1 * satellite_peak[chan_sat[g]] + 4.0 * noise;
      if (!on_satellite(g)) continue;
      for (int t = 0; t < model.num_taps; t++) taps = {taps, $sformatf(" %0.0f", tap_amplitude(g, t))};
      if ($test$plusargs("show_taps"))
        $display("channel %0d PRN %0d offset %0.2f peak %0.0f taps%s", g, chan_prn[g], chan_code_offset[g], peak[g], taps);

      // every tap on the triangle
      for (int t = 0; t < model.num_taps; t++) begin
        real deviation = tap_amplitude(g, t) - peak[g] * tap_shape(g, t);
        spread += (deviation / noise) ** 2;
        spread_taps++;
        if (deviation < 0.0) deviation = -deviation;
        if (deviation / allowed > worst) begin
          worst = deviation / allowed;
          worst_channel = g;
        end
        if (deviation > allowed)
          fail($sformatf("model correlation of channel %0d (PRN %0d, offset %0.2f chip): tap %0d is %0.0f, expected %0.0f, taps%s",
                         g, chan_prn[g], chan_code_offset[g], t, tap_amplitude(g, t), peak[g] * tap_shape(g, t), taps));
      end

      // aligned channels against the taps a chip or more away
      if (chan_code_offset[g] == 0.0) begin
        real prompt = tap_amplitude(g, model.prompt_tap);
        for (int t = 0; t < model.num_taps; t++) begin
          if (t > model.prompt_tap - 2 && t < model.prompt_tap + 2) continue;
          if (prompt < 2.0 * tap_amplitude(g, t))
            fail($sformatf("model correlation of channel %0d (PRN %0d): prompt %0.0f, tap %0d %0.0f", g, chan_prn[g], prompt, t, tap_amplitude(g, t)));
        end
      end
    end

    // noise alone gives a mean square deviation of about one
    spread = spread / real'(spread_taps > 0 ? spread_taps : 1);
    if (spread_taps == 0 || spread > 2.0)
      fail($sformatf("model correlation of %0d taps deviates from the code triangle by %0.2f times the noise power", spread_taps, spread));
    $display("model correlation: %0d taps on their satellites, noise %0.0f, mean square deviation %0.2f of the noise, worst tap %0.2f of its tolerance (channel %0d)",
             spread_taps, noise, spread, worst, worst_channel);
  endtask

  // runs

  // Two 8-block epochs bring every channel to age 2, so that the following two
  // 1023-block epochs include all 48 and switch them to engine rates.
  task automatic run_workload();
    int epochs = 2;
    bit [63:0] data;
    void'($value$plusargs("epochs=%d", epochs));
    watchdog_ns = 3.0e6 + 1.05e6 * epochs;
    check_reset_values("power-on");
    bring_up('1, 8, 5'b00011);
    write_at(REG_EPOCH_BLOCKS, 64'd1023, (block_edge(12) + GUARD_AFTER + block_edge(13) - GUARD_BEFORE) / 2.0);
    wait_results(2);
    for (int e = 2; e < 2 + epochs; e++) begin
      wait_results(e + 1);
      if (irq !== 1) fail($sformatf("IRQ low after the results of epoch %0d", e));
      check_irq_status(5'b11111, $sformatf("epoch %0d", e));
      clear_irq(5'b00001);
      check_status($sformatf("epoch %0d", e));
      check_host_bank($sformatf("epoch %0d", e));
      if (e == 2) check_correlation();
      if (model.bank[model.host_bank][model.result_address][57:48] != 1023 || model.bank[model.host_bank][model.result_address + 1][47:0] != '1)
        fail($sformatf("epoch %0d is not a 1023-block epoch with all channels included", e));
    end
    read_reg(REG_BLOCK_CYCLES, data);
    $display("FIGURE lane_block_cycles %0d", data[7:0]);
    if (data[7:0] == 0 || data[7:0] > 120) fail($sformatf("BLOCK_CYCLES %0d against the limit of 120", data[7:0]));
    check_word(REG_OVERRUN, "OVERRUN");

    // clear BLOCK_CYCLES with no block in flight, then let the lanes fill it again
    stop_sample_clock();
    write_reg(REG_BLOCK_CYCLES, 64'b0);
    read_reg(REG_BLOCK_CYCLES, data);
    if (data !== 0) fail($sformatf("BLOCK_CYCLES %h after a write with SAMPLE_CLK stopped", data));
    sample_enable = 1;
    wait_blocks(4);
    read_reg(REG_BLOCK_CYCLES, data);
    $display("%0.1f us BLOCK_CYCLES %0d after the clear and four blocks", $realtime / 1000.0, data[7:0]);
    if (data[7:0] == 0 || data[7:0] > 120) fail($sformatf("BLOCK_CYCLES %0d after the clear and four blocks", data[7:0]));
  endtask

  // BIST over SPI; returns the fail map
  task automatic run_bist_once(output int cycles, output bit [10:0] map, output bit pass);
    bit [63:0] data;
    bit [63:0] unused;
    longint start = 0;
    realtime begin_time = $realtime;
    fork
      spi_frame(8'h00, REG_BIST, 64'b1, unused);
      begin
        // count from the core edge after the 88th SCLK edge
        #(FRAME_TAKE + 0.01);
        @(posedge core_clk);
        start = core_cycles;
      end
    join
    push_write(REG_BIST, 64'b1);
    read_reg(REG_STATUS, data);
    if (data[1] !== 1) fail($sformatf("STATUS %h while BIST runs", data));
    read_reg(REG_BIST, data);
    if (data[0] !== 1 || data[1] !== 0) fail($sformatf("BIST %h while it runs", data));
    while (bist_done !== 1) begin
      @(posedge core_clk);
      if (core_cycles - start > 40000) begin
        fail("BIST_DONE did not rise");
        break;
      end
    end
    cycles = int'(core_cycles - start);
    model.irq_status[IRQ_BIST_DONE] = 1;
    read_reg(REG_BIST, data);
    map = data[26:16];
    pass = data[2];
    if (data[0] !== 0 || data[1] !== 1) fail($sformatf("BIST %h after BIST_DONE", data));
    $display("%0.1f us BIST done after %0d core cycles, BIST register %h", $realtime / 1000.0, cycles, data);

    // name each failing macro
    for (int index = 0; index < 11; index++) begin
      if (map[index]) $display("BIST fail map bit %0d: %s failed", index, macro_name(index));
    end
  endtask

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 0;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // fail map index of the macro that +stuck names
  function automatic int fault_index(string name);
    for (int k = 0; k < 4; k++) begin
      if (contains(name, $sformatf("u_lane%0d.u_state_ram", k))) return 2 * k;
      if (contains(name, $sformatf("u_lane%0d.u_acc_ram", k))) return 2 * k + 1;
    end
    if (contains(name, "u_param_ram")) return 8;
    if (contains(name, "u_epoch_ram0")) return 9;
    if (contains(name, "u_epoch_ram1")) return 10;
    return -1;
  endfunction

  // macro that a fail map bit names
  function automatic string macro_name(int index);
    if (index < 8) return $sformatf("u_lane%0d.%s", index / 2, index % 2 ? "u_acc_ram" : "u_state_ram");
    if (index == 8) return "u_param_ram";
    if (index == 9) return "u_epoch_ram0";
    if (index == 10) return "u_epoch_ram1";
    return "no macro";
  endfunction

  task automatic run_bist();
    int cycles;
    int again;
    bit [10:0] map;
    bit pass;
    bit [10:0] expected_map = 0;
    string stuck;
    string stuck2;
    bit clean;
    bit [63:0] data;
    watchdog_ns = 500.0e3;

    // expect the fail map bit of each macro that +stuck and +stuck2 name
    if ($value$plusargs("stuck=%s", stuck)) begin
      int index = fault_index(stuck);
      if (index < 0) fail($sformatf("+stuck=%s names no macro", stuck));
      else expected_map[index] = 1;
    end
    if ($value$plusargs("stuck2=%s", stuck2)) begin
      int index = fault_index(stuck2);
      if (index < 0) fail($sformatf("+stuck2=%s names no macro", stuck2));
      else expected_map[index] = 1;
    end
    clean = stuck.len() == 0 && stuck2.len() == 0;

    write_reg(REG_IRQ_ENABLE, 64'(1 << IRQ_BIST_DONE), GUARD_NONE);
    run_bist_once(cycles, map, pass);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= 20000) fail($sformatf("BIST took %0d cycles against the limit of 20000", cycles));
    if (cycles < 2560 || cycles > 3000) fail($sformatf("BIST took %0d cycles, not about 2600 for 10 operations on 256 words", cycles));
    if (map !== expected_map) fail($sformatf("BIST fail map %b, expected %b", map, expected_map));
    if (pass !== (expected_map == 0)) fail($sformatf("BIST pass bit %b with fail map %b", pass, expected_map));
    if (irq !== 1) fail("IRQ low after BIST_DONE with its interrupt enabled");
    check_irq_status(5'b11111, "after BIST");
    clear_irq(5'b01000);
    if (irq !== 0) fail("IRQ high after BIST_DONE was cleared");

    // a second start clears BIST_DONE and gives the same result
    run_bist_once(again, map, pass);
    if (again > cycles + 2 || again < cycles - 2) fail($sformatf("second BIST took %0d cycles, first %0d", again, cycles));
    if (map !== expected_map) fail($sformatf("second BIST fail map %b, expected %b", map, expected_map));
    if (clean) run_test_release(cycles);

    // RST_N clears BIST_DONE
    pulse_reset();
    #100;
    if (bist_done !== 0) fail("BIST_DONE high after RST_N");
    read_reg(REG_BIST, data);
    if (data[1:0] !== 0) fail($sformatf("BIST %h after RST_N", data));
    // +no_test_mode_run leaves out the run on CORE_CLK alone, whose frames and
    // EPOCH count take the outputs at the clock edge itself
    if (clean && !$test$plusargs("no_test_mode_run")) run_test_mode();
  endtask

  // TEST_MODE bypasses TRACK_RESET in all four lanes at once. BIST runs with the
  // lanes held by TRACK_RESET from the idle stretch after the lane part of
  // element 3, and TEST_MODE rises near the first lane write of element 4 (w1
  // at address 63), which a lane still in reset misses, so that it fails r1 in
  // element 5. The release is swept over that write, and at every step all
  // lanes must give the same result.
  task automatic run_test_release(int reference_cycles);
    int passes = 0;
    int failures = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      longint start = 0;
      longint release_cycle;
      bit [63:0] data;
      bit [63:0] unused;
      bit [10:0] map;

      // start BIST as run_bist_once does, counting from the same core edge
      @(negedge core_clk);
      fork
        spi_frame(8'h00, REG_BIST, 64'b1, unused);
        begin
          #(FRAME_TAKE + 0.01);
          @(posedge core_clk);
          start = core_cycles;
        end
      join

      // TRACK_RESET about 1,150 cycles in, between the lane parts of elements 3 and 4
      wait (core_cycles >= start + 680);
      spi_frame(8'h00, REG_CONTROL, 64'h10, unused);

      // The lanes' write of w1 at address 63 leaves the controller 903 cycles
      // before BIST_DONE and reaches the collars two edges later.
      release_cycle = start + reference_cycles - 903 + offset;
      if (core_cycles >= release_cycle) fail($sformatf("TRACK_RESET landed after cycle %0d of BIST", release_cycle - start));
      wait (core_cycles >= release_cycle);
      @(negedge core_clk);
      test_mode = 1;
      while (bist_done !== 1 && core_cycles < start + 40000) @(posedge core_clk);
      if (core_cycles - start != reference_cycles)
        fail($sformatf("BIST with TEST_MODE raised took %0d cycles, first run %0d", core_cycles - start, reference_cycles));
      @(negedge core_clk);
      test_mode = 0;

      // Keep CS_N high for 100 ns after TEST_MODE falls. A frame that starts
      // at once races the SPI domain's return to SCLK and to its CS_N reset,
      // and with the layout's delays its frame logic is then not cleared.
      #100;
      read_reg(REG_BIST, data);
      map = data[26:16];
      $display("%0.1f us TEST_MODE released TRACK_RESET at cycle %0d of BIST: fail map %b",
               $realtime / 1000.0, release_cycle - start, map);
      if (data[1:0] !== 2'b10) fail($sformatf("BIST %h after a run with TEST_MODE raised", data));
      if (map[10:8] !== 0) fail($sformatf("top memories failed with TEST_MODE raised: fail map %b", map));
      if (map[7:0] !== {4{map[1:0]}})
        fail($sformatf("lanes disagree with TEST_MODE raised at cycle %0d of BIST: fail map %b", release_cycle - start, map));
      if (map[7:0] == 0) passes++;
      else failures++;
      spi_frame(8'h00, REG_CONTROL, 64'h00, unused);
    end
    model.irq_status[IRQ_BIST_DONE] = 1;

    // the sweep must straddle the write
    if (passes == 0 || failures == 0)
      fail($sformatf("TEST_MODE sweep gave %0d passing and %0d failing BIST runs, not both", passes, failures));
  endtask

  // TEST_MODE with SCAN_EN low: the sample and SPI logic run on CORE_CLK, and
  // only RST_N resets them
  task automatic run_test_mode();
    bit [63:0] data;
    bit [63:0] expected;
    bit [63:0] value = 64'h0000_0000_2468_1357;
    int pulses = epoch_pulses;

    // capture on CORE_CLK, with SAMPLE_CLK stopped
    write_reg(REG_IRQ_ENABLE, 64'(1 << IRQ_OVERRUN), GUARD_NONE);
    write_reg(REG_EPOCH_BLOCKS, 64'd8, GUARD_NONE);
    stop_sample_clock();
    write_reg(REG_CONTROL, 64'h01, GUARD_NONE);
    #2000;
    if (irq !== 0 || epoch_pulses != pulses)
      fail($sformatf("IRQ %b and %0d EPOCH pulses with SAMPLE_CLK stopped", irq, epoch_pulses - pulses));
    test_mode = 1;
    #20000;
    test_mode = 0;
    pulses = epoch_pulses - pulses;
    epoch_rises.delete();

    // a block every 16 core cycles overruns the lanes
    #1000;
    read_reg(REG_OVERRUN, data);
    $display("%0.1f us TEST_MODE capture: %0d EPOCH pulses, %0d blocks dropped", $realtime / 1000.0, pulses, data[31:0]);
    if (irq !== 1) fail("IRQ low after a capture on CORE_CLK in TEST_MODE");
    if (pulses < 2) fail($sformatf("%0d EPOCH pulses in 20 us of capture on CORE_CLK", pulses));
    if (data[31:0] < 100) fail($sformatf("OVERRUN %h after 20 us of capture on CORE_CLK", data));

    // a read and a write clocked by CORE_CLK with CS_N high, each from RST_N
    test_mode = 1;
    pulse_reset(RESET_LENGTH, 1);
    u_spi.test_frame(8'h80, REG_ID, 64'b0, data);
    void'(model.expected_register(REG_ID, expected));
    compared_words++;
    if (data !== expected) fail($sformatf("ID read in TEST_MODE gave %h", data));
    pulse_reset(RESET_LENGTH, 1);
    u_spi.test_frame(8'h00, REG_LOOP_GAINS, value, data);
    push_write(REG_LOOP_GAINS, value);
    #100;
    test_mode = 0;
    check_reset_values("after TEST_MODE", value);
  endtask

  task automatic run_bist_track();
    int cycles;
    bit [10:0] map;
    bit pass;
    bit [63:0] data;
    bit [47:0] mask = 48'h0000_0000_1036;
    watchdog_ns = 2.0e6;
    bring_up(mask, 8, 5'b00000);
    wait_results(4);
    check_host_bank("before BIST");

    // start BIST in mid-traffic
    write_reg(REG_BIST, 64'b1, GUARD_ARRIVAL);
    read_reg(REG_STATUS, data);
    if (data[2:1] !== 2'b11) fail($sformatf("STATUS %h after a BIST start while tracking", data));

    // a second start while BIST runs is ignored
    write_reg(REG_BIST, 64'b1, GUARD_NONE);
    while (bist_done !== 1) begin
      #100;
      if ($realtime > 400.0e3) begin
        fail("BIST_DONE did not rise");
        break;
      end
    end
    model.irq_status[IRQ_BIST_DONE] = 1;
    read_reg(REG_BIST, data);
    if (data[2:0] !== 3'b110 || data[26:16] !== 0) fail($sformatf("BIST %h after a run during tracking", data));
    #20000;
    model_sync();
    check_epoch_monitor();
    check_status("halted after BIST");

    // a start while TRACK_RESET is 1 is ignored
    write_reg(REG_CHAN_ENABLE, 64'b0, GUARD_NONE);
    set_control(64'h11, GUARD_NONE);
    write_reg(REG_BIST, 64'b1, GUARD_NONE);
    #2000;
    if (bist_done !== 1) fail("BIST started while TRACK_RESET was 1");
    read_reg(REG_STATUS, data);
    if (data[2:1] !== 2'b00) fail($sformatf("STATUS %h while TRACK_RESET is 1", data));
    set_control(64'h01, GUARD_ARRIVAL);
    read_reg(REG_STATUS, data);
    if (data[2:1] !== 2'b00) fail($sformatf("STATUS %h after TRACK_RESET", data));

    // reload and track again
    begin
      int length;
      int b = block_after($realtime + 16 * FRAME_TIME);
      longint first = block_first_sample(b < 0 ? cap_edge.size() + 60 : b);
      for (int g = 0; g < CHANNELS; g++) if (mask[g]) load_param(g);
      for (int g = 0; g < CHANNELS; g++) if (mask[g]) setup_channel(g, first);
    end
    write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    wait_results(model.results_count + 3);
    check_host_bank("after BIST and reload");
    check_irq_status(5'b11111, "after reload");
  endtask

  // channel set-up while others track
  task automatic run_setup();
    bit [47:0] mask = 48'h0000_0000_00C3;
    int x = 5;
    int y = 9;
    int z = 26;
    int w = 1;
    int length;
    watchdog_ns = 2.0e6;
    bring_up(mask | (48'b1 << x), 8, 5'b00000);
    load_param(y);
    load_param(z);
    mask = mask | (48'b1 << x);
    wait_results(4);
    check_host_bank("channel 5 included");
    if (!model.bank[model.host_bank][model.result_address + 1][x]) fail("channel 5 not included before its set-up");

    // channel x: off at block 3, after the engine sent it rates, then set up on another satellite
    mask[x] = 0;
    write_for_position(REG_CHAN_ENABLE, {16'b0, mask}, 3);
    chan_sat[x] = 4;
    chan_prn[x] = sky.prn[4];
    load_param(x);
    begin
      int b = block_after($realtime + 5 * FRAME_TIME);
      setup_channel(x, block_first_sample(b < 0 ? cap_edge.size() + 6 : b), rate_of(x) + 64'h0000_0100_0000_0010);
    end
    mask[x] = 1;
    write_reg(REG_CHAN_ENABLE, {16'b0, mask});

    // channel y: its rate word lands just before an apply block
    begin
      int b = block_after($realtime + 8 * FRAME_TIME);
      longint first = block_first_sample(b < 0 ? cap_edge.size() + 9 : b);
      int k = chan_sat[y];
      real phase = sky.code_phase(k, first) + chan_code_offset[y];
      int chip;
      phase = phase - 1023.0 * $floor(phase / 1023.0);
      chip = int'($floor(phase));
      write_reg(WIN_SETUP + 16'(4 * y + 1), {rate_word(sky.carrier_phase(k, first)), 32'(longint'((phase - chip) * TWO_32))});
      write_reg(WIN_SETUP + 16'(4 * y + 2), generator_word(chan_prn[y], chip));
      write_for_position(WIN_SETUP + 16'(4 * y + 3), rate_of(y), 3);
      mask[y] = 1;
      write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    end

    // channel z: its rate word arrives during the rate broadcast
    begin
      realtime t;
      int b;
      int k = chan_sat[z];
      longint first;
      real phase;
      int chip;
      model_sync();
      for (b = cap_edge.size() + 8; b < cap_edge.size() + 40; b++) if (block_position(b, length) == 0) break;
      first = block_first_sample(b + 8);
      phase = sky.code_phase(k, first) + chan_code_offset[z];
      phase = phase - 1023.0 * $floor(phase / 1023.0);
      chip = int'($floor(phase));
      write_reg(WIN_SETUP + 16'(4 * z + 1), {rate_word(sky.carrier_phase(k, first)), 32'(longint'((phase - chip) * TWO_32))});
      write_reg(WIN_SETUP + 16'(4 * z + 2), generator_word(chan_prn[z], chip));
      // 88th bit about 150 core cycles after block 0 arrives
      t = block_edge(b) + 100.0 + 150.0 * core_period;
      write_at(WIN_SETUP + 16'(4 * z + 3), rate_of(z), t);
      mask[z] = 1;
      write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    end

    // channel w: a set-up word for an enabled channel is dropped and flagged, word 0 is ignored
    check_irq_status(5'b00100, "before the dropped set-up word");
    write_reg(WIN_SETUP + 16'(4 * w + 3), 64'h0bad_0bad_0bad_0bad);
    write_reg(WIN_SETUP + 16'(4 * 30), 64'h0bad_0bad_0bad_0bad);
    check_irq_status(5'b00100, "set-up of an enabled channel");
    if (model.setup_dropped != 1) fail("model did not drop the set-up word");
    clear_irq(5'b00100);
    check_irq_status(5'b00100, "SETUP_DROPPED cleared");

    // run until the new channels are included
    for (int round = 0; round < 2; round++) begin
      wait_results(model.results_count + 3);
      check_host_bank($sformatf("set-up round %0d", round));
    end
    if (!model.bank[model.host_bank][model.result_address + 1][x]) fail("channel 5 not included after its set-up");
    if (!model.bank[model.host_bank][model.result_address + 1][z]) fail("channel 26 not included after its set-up");
    setup_in_broadcast(mask);
  endtask

  // Two set-up words in one rate broadcast, the second decoded while the first
  // still waits for the bus, which must hold it rather than lose it. At 133 MHz
  // a frame outlasts the broadcast, so CORE_CLK runs 16 times slower from block
  // 0 until the results are written, with SAMPLE_CLK stopped meanwhile.
  task automatic setup_in_broadcast(bit [47:0] mask);
    int v = 14;
    int b;
    int length;
    longint issue_cycle;
    longint first_cycle;
    realtime nominal = core_period;
    realtime first_take;
    bit [63:0] phase_word;
    bit [63:0] generator;

    // set channel v up on one satellite, to be moved to another in the broadcast
    load_param(v);
    begin
      int next = block_after($realtime + 5 * FRAME_TIME);
      setup_channel(v, block_first_sample(next < 0 ? cap_edge.size() + 6 : next));
    end
    chan_sat[v] = (chan_sat[v] + 3) % 6;
    chan_prn[v] = sky.prn[chan_sat[v]];
    load_param(v);
    wait_results(model.results_count + 1);
    clear_irq(5'b00001);
    write_reg(REG_IRQ_ENABLE, 64'b1);

    // slow the core at the issue of the next block 0
    model_sync();
    for (b = cap_edge.size(); b < cap_edge.size() + 40; b++) if (block_position(b, length) == 0 && block_edge(b) - $realtime > 100.0) break;
    wait_until(block_edge(b));
    @(posedge epoch_pin);
    issue_cycle = core_cycles;
    stop_sample_clock();
    core_period = 16.0 * nominal;

    // With these channels the broadcast runs from about cycle 46 to 150 after
    // block 0. The first word is taken at cycle 75 and the second 30 cycles later.
    setup_words(v, block_first_sample(cap_edge.size() + 1), phase_word, generator);
    first_take = $realtime + 75.0 * core_period;
    write_at(WIN_SETUP + 16'(4 * v + 1), phase_word, first_take);
    first_cycle = core_cycles - issue_cycle;
    write_reg(WIN_SETUP + 16'(4 * v + 2), generator, GUARD_NONE);
    repeat (6) @(posedge core_clk);
    if (irq !== 0) fail("results written before the second set-up word of the broadcast");
    $display("%0.1f us set-up words at cycles %0d and %0d after block 0, core clock %0.1f ns", $realtime / 1000.0,
             first_cycle, core_cycles - issue_cycle, core_period);
    while (core_cycles < issue_cycle + 300) @(posedge core_clk);
    if (irq !== 1) fail("no results after the broadcast with the core clock slowed");

    // back to speed, then the rate word and the enable
    core_period = nominal;
    sample_enable = 1;
    wait (sample_running);
    write_reg(REG_IRQ_ENABLE, 64'b0);
    write_reg(WIN_SETUP + 16'(4 * v + 3), rate_of(v));
    mask[v] = 1;
    write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    wait_results(model.results_count + 3);
    check_host_bank("channel 14 set up in a broadcast");
    check_irq_status(5'b00100, "set-up words in a broadcast");
  endtask

  // EPOCH_BLOCKS changes and enables at an epoch boundary
  task automatic run_epoch();
    bit [47:0] mask = 48'h0000_0000_0083;
    bit [63:0] data;
    bit [63:0] dumped;
    watchdog_ns = 2.0e6;
    bring_up(mask, 8, 5'b00001);
    load_param(4);
    load_param(5);
    wait_results(3);
    check_host_bank("epoch length 8");

    // mid-epoch write: the epoch in progress keeps its length
    write_reg(REG_EPOCH_BLOCKS, 64'd13);
    read_reg(REG_EPOCH_BLOCKS, data);
    if (data !== 13) fail($sformatf("EPOCH_BLOCKS reads %0d after writing 13", data));
    wait_results(model.results_count + 2);
    check_host_bank("epoch length 13");
    write_reg(REG_EPOCH_BLOCKS, 64'd5);
    read_reg(REG_EPOCH_BLOCKS, data);
    if (data !== 8) fail($sformatf("EPOCH_BLOCKS reads %0d after writing 5", data));
    wait_results(model.results_count + 2);

    // Odd channel 5 runs at most two dumps, so it is never included and its
    // rates never race the disable; odd channel 4 starts at the boundary.
    begin
      int b = block_after($realtime + 8 * FRAME_TIME);
      longint first = block_first_sample(b < 0 ? cap_edge.size() + 9 : b);
      setup_channel(5, first);
      setup_channel(4, first + 16 * 8);
    end
    mask[5] = 1;
    write_reg(REG_CHAN_ENABLE, {16'b0, mask});
    mask[5] = 0;
    mask[4] = 1;
    write_for_position(REG_CHAN_ENABLE, {16'b0, mask}, 0);
    wait_results(model.results_count + 1);
    dumped = model.bank[model.host_bank][model.result_address];
    if (!dumped[5] || dumped[4]) fail($sformatf("dump mask %h at the boundary", dumped));
    check_host_bank("enables at a boundary");
    wait_results(model.results_count + 1);
    dumped = model.bank[model.host_bank][model.result_address];
    if (dumped[5] || !dumped[4]) fail($sformatf("dump mask %h after the boundary", dumped));
    check_host_bank("after the boundary");
    check_irq_status(5'b11111, "epoch run");
  endtask

  // host reads of the epoch window across a swap, and PARAM during the broadcast
  task automatic run_swap();
    bit [47:0] mask = 48'h0000_0000_1824;
    bit [63:0] data;
    bit [63:0] expected;
    bit known;
    watchdog_ns = 2.0e6;
    bring_up(mask, 8, 5'b00000);
    wait_results(4);
    check_host_bank("before the swap reads");

    for (int pass = 0; pass < 2; pass++) begin
      bit [63:0] word0;
      bit [63:0] word255;
      int old_epoch;
      int b;
      int length;
      realtime t;
      if (pass == 1) set_freeze(1);
      clear_irq(5'b10001);
      model_sync();
      for (b = cap_edge.size() + 2; b < cap_edge.size() + 40; b++) if (block_position(b, length) == 0 && block_edge(b) - $realtime > 1000.0) break;
      old_epoch = int'(model.bank[model.host_bank][0]);

      // word 0 just after block 0 arrives, word 255 after the results
      t = block_edge(b) + 300.0;
      wait_until(t - REQUEST_TIME);
      read_word(WIN_EPOCH, word0, expected, known);
      read_word(WIN_EPOCH + 16'd255, word255, expected, known);
      if (pass == 0) begin
        if (word0 === word255) fail($sformatf("words 0 and 255 read across a swap are both %h", word0));
        if (word0 !== 64'(old_epoch) || word255 !== 64'(old_epoch + 1))
          fail($sformatf("across a swap words 0 and 255 read %0d and %0d, expected %0d and %0d", word0, word255, old_epoch, old_epoch + 1));
      end else begin
        if (word0 !== word255 || word0 !== 64'(old_epoch))
          fail($sformatf("with FREEZE words 0 and 255 read %0d and %0d, expected %0d", word0, word255, old_epoch));
      end
      compared_words += 2;
      check_irq_status(5'b10001, pass == 0 ? "after a swap" : "after a frozen epoch");
      check_status(pass == 0 ? "after a swap" : "after a frozen epoch");
      if (pass == 1) begin
        check_host_bank("frozen bank");
        set_freeze(0);
      end
    end

    // PARAM reads with the request in the rate broadcast window
    for (int k = 0; k < 4; k++) begin
      int b;
      int length;
      realtime t;
      model_sync();
      for (b = cap_edge.size() + 2; b < cap_edge.size() + 40; b++) if (block_position(b, length) == 0 && block_edge(b) - $realtime > 1000.0) break;
      t = block_edge(b) + 100.0 + (140.0 + 35.0 * k) * core_period;
      wait_until(t - REQUEST_TIME);
      check_word(WIN_PARAM + 16'(4 + k), "PARAM during the broadcast");
      check_word(WIN_PARAM + 16'h40 + 16'(12 + k), "PARAM after the broadcast");
    end
    wait_results(model.results_count + 2);
    check_host_bank("after the PARAM reads");
  endtask

  // overrun bursts that drop one block each
  task automatic run_overrun();
    bit [47:0] mask = 48'h8000_0000_0631;
    bit [63:0] data;
    int targets [4] = '{7, 0, 3, 5};
    int drops = 0;
    watchdog_ns = 2.0e6;
    bring_up(mask, 8, 5'b00010);
    wait_results(3);
    check_host_bank("before overrun");
    for (int k = 0; k < 4; k++) begin
      int c;
      int length;
      int first_pending;
      longint before_count;
      bit [63:0] overrun;
      check_word(REG_OVERRUN, "OVERRUN before a burst");
      before_count = model.overrun_count;
      model_sync();

      // C is the block that the burst should drop
      for (c = cap_edge.size() + 4; c < cap_edge.size() + 60; c++) if (block_position(c, length) == targets[k]) break;
      first_pending = c - 2;
      fast_from = 16 * longint'(c - 1);
      fast_to = 16 * longint'(c + 1);
      next_status = ST_PENDING;
      while (cap_edge.size() < c + 8) #100;
      next_status = ST_ACCEPTED;
      #1000;
      read_reg(REG_OVERRUN, overrun);
      if (irq !== 1) fail("IRQ low after an overrun");
      if (overrun[31:0] != before_count + 1) fail($sformatf("burst %0d: OVERRUN count %0d, before %0d", k, overrun[31:0], before_count));

      // resolve the pending blocks from the capture index of the last drop
      for (int id = 0; id < blk_status.size(); id++) begin
        if (blk_status[id] != ST_PENDING) continue;
        if (blk_serial[id] == capture_serial && blk_capture[id] == int'(overrun[63:32]) && overrun[31:0] == before_count + 1) begin
          blk_status[id] = ST_DROPPED;
          drops++;
        end else blk_status[id] = ST_ACCEPTED;
      end
      model_sync();
      $display("%0.1f us burst %0d dropped capture block %0d, aimed at position %0d", $realtime / 1000.0, k, overrun[63:32], targets[k]);
      if (int'(overrun[63:32]) != c) fail($sformatf("burst %0d dropped capture block %0d, expected %0d", k, overrun[63:32], c));
      check_irq_status(5'b00010, "after an overrun");
      clear_irq(5'b00010);
      check_irq_status(5'b00010, "OVERRUN cleared");
      wait_results(model.results_count + 1);
      check_host_bank($sformatf("after burst %0d", k));
    end
    fast_from = -1;
    fast_to = -1;
    if (drops != 4) fail($sformatf("%0d of 4 bursts dropped a block", drops));
    check_word(REG_OVERRUN, "OVERRUN after the bursts");
  endtask

  // minimal tracking after a reset: two channels, compared over a few epochs
  task automatic track_and_check(string what, int epochs = 3);
    wait_results(model.results_count + epochs);
    check_host_bank(what);
  endtask

  // RST_N over a block crossing and over an SPI request
  task automatic run_reset_rst();
    bit [47:0] mask = 48'h0000_0000_0021;
    int block_steps = 14;
    int spi_steps = 8;
    int check_every = 8;
    bit [63:0] unused;
    void'($value$plusargs("block_steps=%d", block_steps));
    void'($value$plusargs("spi_steps=%d", spi_steps));
    void'($value$plusargs("check_every=%d", check_every));
    watchdog_ns = 1.0e6 + (block_steps + spi_steps) * 100.0e3;
    bring_up(mask, 8, 5'b00001);
    wait_results(2);
    for (int k = 0; k < block_steps + spi_steps; k++) begin
      bit over_block = k < block_steps;
      int step = over_block ? k : k - block_steps;
      bit full = k % check_every == check_every - 1 || k == block_steps - 1 || k == block_steps + spi_steps - 1;
      if (over_block) begin
        int b;
        int length;
        realtime t;
        model_sync();
        for (b = cap_edge.size() + 1; b < cap_edge.size() + 20; b++) if (block_position(b, length) > 0 && block_edge(b) - $realtime > 200.0) break;
        // the crossing runs from the next sample edge to about 90 ns after the last sample
        t = block_edge(b) + real'(step + 5) * core_period;
        wait_until(t);
        pulse_reset();
      end else begin
        // RST_N across the crossing of a CHAN_ENABLE write. CS_N rises 1 ns
        // after the 88th edge, because the frame logic ignores RST_N and the
        // host must hold CS_N high during it.
        fork
          spi_frame(8'h00, REG_CHAN_ENABLE, 64'h0000_A5A5_5A5A_A5A5, unused, 88, 1.0);
          begin
            #(FRAME_TAKE + 2.0 + real'(step) * core_period);
            pulse_reset();
          end
        join
      end

      // an access in the first SCLK cycle after RST_N, at every other step a read
      if (k % 2 == 1) check_word(REG_ID, $sformatf("ID first after RST_N step %0d", k));
      spi_frame(8'h00, REG_LOOP_GAINS, 64'h0000_0000_1357_2468, unused);
      push_write(REG_LOOP_GAINS, 64'h0000_0000_1357_2468);
      if (full) check_reset_values($sformatf("RST_N step %0d", k), 64'h0000_0000_1357_2468);
      else begin
        check_word(REG_CHAN_ENABLE, $sformatf("CHAN_ENABLE after RST_N step %0d", k));
        check_word(REG_LOOP_GAINS, $sformatf("LOOP_GAINS after RST_N step %0d", k));
      end
      #1500;
      model_sync();
      check_epoch_monitor();

      // track again from reset and compare with the model, or only restart the blocks
      if (full) begin
        bring_up(mask, 8, 5'b00001);
        track_and_check($sformatf("tracking after RST_N step %0d", k));
      end else begin
        start_capture(64'b1);
        wait_blocks(3);
      end
    end
  endtask

  // TRACK_RESET and CAPTURE_RESET over a block crossing
  task automatic run_reset_soft();
    bit [47:0] mask = 48'h0000_0000_0021;
    int steps = 14;
    int check_every = 5;
    int offset = -3;
    bit [63:0] data;
    void'($value$plusargs("offset=%d", offset));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("check_every=%d", check_every));
    watchdog_ns = 1.0e6 + steps * 2 * 80.0e3;
    bring_up(mask, 8, 5'b00001);
    wait_results(2);
    check_host_bank("before the soft resets");

    // TRACK_RESET, asserted at each core cycle of a block crossing
    for (int step = 0; step < steps; step++) begin
      int b;
      int length;
      realtime t;
      model_sync();
      for (b = cap_edge.size() + 1; b < cap_edge.size() + 40; b++)
        if (block_position(b, length) > 1 && block_edge(b) - $realtime > FRAME_TAKE + 200.0) break;
      // The block reaches the core about 85 ns after its last sample, and the
      // request a few cycles after the 88th bit, so the sweep spans 22 to 120 ns.
      t = block_edge(b) + real'(step - offset) * core_period;
      write_at(REG_CONTROL, 64'h11, t);
      if (step == 0) write_reg(WIN_SETUP + 16'(4 * 9 + 3), 64'h0bad_0bad_0bad_0bad, GUARD_NONE);
      write_reg(REG_CONTROL, 64'h01, GUARD_ARRIVAL);
      control_shadow = 64'h01;
      read_reg(REG_CONTROL, data);
      if (data !== 64'h01) fail($sformatf("CONTROL %h after TRACK_RESET", data));
      if (step == 0) begin
        check_irq_status(5'b00100, "set-up word during TRACK_RESET");
        clear_irq(5'b00100);
      end

      // set up again and compare with the model
      if (step % check_every == check_every - 1 || step == steps - 1) begin
        write_reg(REG_CHAN_ENABLE, 64'b0);
        begin
          int next = block_after($realtime + 8 * FRAME_TIME);
          longint first = block_first_sample(next < 0 ? cap_edge.size() + 9 : next);
          for (int g = 0; g < CHANNELS; g++) if (mask[g]) setup_channel(g, first);
        end
        write_reg(REG_CHAN_ENABLE, {16'b0, mask});
        track_and_check($sformatf("after TRACK_RESET step %0d", step));
      end else wait_blocks(3);
    end

    // CAPTURE_RESET, asserted at each core cycle of a block crossing
    for (int step = 0; step < steps; step++) begin
      int b;
      int length;
      realtime t;
      model_sync();
      for (b = cap_edge.size() + 1; b < cap_edge.size() + 40; b++)
        if (block_position(b, length) > 1 && block_position(b, length) < 6 && block_edge(b) - $realtime > FRAME_TAKE + 200.0) break;
      t = block_edge(b) + real'(step - offset) * core_period;
      unknown_from = t - GUARD_AFTER;
      unknown_to = t + GUARD_BEFORE;
      write_at(REG_CONTROL, 64'h21, t);
      capture_on = 0;
      unknown_from = -1.0;
      unknown_to = -1.0;
      stop_sample_clock();
      read_reg(REG_CONTROL, data);
      if (data !== 64'h21) fail($sformatf("CONTROL %h during CAPTURE_RESET", data));
      start_capture(64'h01);
      read_reg(REG_OVERRUN, data);
      if (data !== 0) fail($sformatf("OVERRUN %h after CAPTURE_RESET", data));
      resolve_unknown();
      if (step % check_every == check_every - 1 || step == steps - 1) track_and_check($sformatf("after CAPTURE_RESET step %0d", step), 2);
    end
  endtask

  // settle a block that crossed while the capture was reset, from the next EPOCH pulse
  task automatic resolve_unknown();
    int u = -1;
    int x = -1;
    int between = 0;
    int p;
    int length;
    realtime rise;
    realtime start = $realtime;
    for (int id = 0; id < blk_status.size(); id++) if (blk_status[id] == ST_UNKNOWN) u = id;
    if (u < 0) return;
    model_sync();
    p = model.block_index;
    length = model.started ? model.epoch_length : model.epoch_blocks;
    while (epoch_rises.size() == 0) begin
      #100;
      if ($realtime - start > 30000.0) begin
        fail("no EPOCH pulse after CAPTURE_RESET");
        blk_status[u] = ST_IGNORED;
        return;
      end
    end
    rise = epoch_rises[0];
    for (int id = u; id < blk_edge.size(); id++) if (blk_edge[id] <= rise && blk_status[id] != ST_IGNORED) x = id;
    for (int id = u + 1; id < x; id++) if (blk_status[id] == ST_ACCEPTED) between++;
    if (x == u) begin
      if (p != 0) fail($sformatf("EPOCH pulse on the block that crossed CAPTURE_RESET at position %0d", p));
      blk_status[u] = ST_ACCEPTED;
    end else if ((p + 1 + between) % length == 0) blk_status[u] = ST_ACCEPTED;
    else if ((p + between) % length == 0) blk_status[u] = ST_IGNORED;
    else begin
      fail($sformatf("EPOCH pulse at %0.1f ns fits no count of blocks after CAPTURE_RESET", rise));
      blk_status[u] = ST_IGNORED;
    end
    $display("%0.1f us block across CAPTURE_RESET %s", $realtime / 1000.0, blk_status[u] == ST_ACCEPTED ? "taken" : "lost");
    model_sync();
  endtask

  // CS_N high mid-frame
  task automatic run_reset_csn();
    bit [47:0] mask = 48'h0000_0000_0021;
    bit [63:0] data;
    bit [63:0] unused;
    int step = 0;
    watchdog_ns = 2.0e6;
    bring_up(mask, 8, 5'b00000);
    wait_results(2);

    // writes cut before, at and after their 88th bit
    for (int edge_number = 84; edge_number <= 88; edge_number++) begin
      int delays = edge_number == 88 ? 8 : 1;
      for (int d = 0; d < delays; d++) begin
        realtime delay = edge_number == 88 ? 1.0 + d * core_period : 10.0;
        bit [63:0] value = 64'h0000_0000_0000_0010 | 64'(step);
        bit [63:0] param_value = {32'hC5A0_0000 | 32'(step), 32'h0F0F_0000 | 32'(step)};
        bit [63:0] earlier;
        read_reg(REG_IRQ_ENABLE, earlier);
        spi_frame(8'h00, REG_IRQ_ENABLE, value, unused, edge_number, delay);
        if (edge_number == 88) push_write(REG_IRQ_ENABLE, value);
        // first access right after CS_N falls again
        read_reg(REG_IRQ_ENABLE, data);
        if (data !== (edge_number == 88 ? value & 64'h1F : earlier))
          fail($sformatf("IRQ_ENABLE %h after a write cut at edge %0d + %0.1f ns, before %h", data, edge_number, delay, earlier));
        spi_frame(8'h00, WIN_PARAM + 16'hC0, param_value, unused, edge_number, delay);
        if (edge_number == 88) push_write(WIN_PARAM + 16'hC0, param_value);
        check_word(WIN_PARAM + 16'hC0, "PARAM after a cut write");
        step++;
      end
    end
    write_reg(REG_IRQ_ENABLE, 64'b0);

    // reads cut after the request and in the data
    for (int edge_number = 24; edge_number <= 112; edge_number += 8) begin
      bit [63:0] partial;
      spi_frame(8'h80, REG_ID, 64'b0, partial, edge_number, 10.0);
      if (edge_number > 56 && partial !== (model.expected_register(REG_ID, data) ? data >> (120 - edge_number) : 0))
        fail($sformatf("cut read of ID gave %h at edge %0d", partial, edge_number));
      check_word(REG_ID, "ID after a cut read");
    end

    // unmapped addresses read as zero and ignore writes, and alias nothing
    begin
      bit [15:0] unmapped [8] = '{16'h000B, 16'h00FF, 16'h0102, 16'h0FFF, 16'h1100, 16'h2140, 16'h3100, 16'hFFFF};
      foreach (unmapped[k]) begin
        write_reg(unmapped[k], '1, GUARD_NONE);
        check_word(unmapped[k], "unmapped address");
      end
      check_word(REG_CHAN_ENABLE, "CHAN_ENABLE after unmapped writes");
      check_word(REG_EPOCH_BLOCKS, "EPOCH_BLOCKS after unmapped writes");
      check_word(WIN_PARAM, "PARAM 0 after unmapped writes");
      check_word(WIN_PARAM + 16'h40, "PARAM 64 after unmapped writes");
    end
    track_and_check("after the CS_N cuts", 2);
  endtask

  // main

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) $display("CORE_CLK period %0.3f ns", core_period);
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);

    // model self-check of the C/A generators
    if (check_generators() != 0) fail("C/A generator check failed");
    else $display("C/A generators agree with the listed first chips of PRN 1 to 32");

    plan_sky();
    model = new(5);
    power_on();
    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "bist_track": run_bist_track();
      "setup": run_setup();
      "epoch": run_epoch();
      "swap": run_swap();
      "overrun": run_overrun();
      "reset_rst": run_reset_rst();
      "reset_soft": run_reset_soft();
      "reset_csn": run_reset_csn();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
