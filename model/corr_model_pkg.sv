// Correlator reference model

`timescale 1ns/1ps

package corr_model_pkg;

  localparam int CHANNELS = 48;
  localparam int MAX_TAPS = 7;

  // register map
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CONTROL      = 16'h0001;
  localparam bit [15:0] REG_CHAN_ENABLE  = 16'h0002;
  localparam bit [15:0] REG_EPOCH_BLOCKS = 16'h0003;
  localparam bit [15:0] REG_LOOP_GAINS   = 16'h0004;
  localparam bit [15:0] REG_IRQ_STATUS   = 16'h0005;
  localparam bit [15:0] REG_IRQ_ENABLE   = 16'h0006;
  localparam bit [15:0] REG_STATUS       = 16'h0007;
  localparam bit [15:0] REG_OVERRUN      = 16'h0008;
  localparam bit [15:0] REG_BIST         = 16'h0009;
  localparam bit [15:0] REG_BLOCK_CYCLES = 16'h000A;
  localparam bit [15:0] WIN_PARAM        = 16'h1000;
  localparam bit [15:0] WIN_EPOCH        = 16'h2000;
  localparam bit [15:0] WIN_SETUP        = 16'h3000;

  localparam int CONTROL_CAPTURE_EN    = 0;
  localparam int CONTROL_FREEZE        = 1;
  localparam int CONTROL_TRACK_RESET   = 4;
  localparam int CONTROL_CAPTURE_RESET = 5;

  localparam int IRQ_RESULTS       = 0;
  localparam int IRQ_OVERRUN       = 1;
  localparam int IRQ_SETUP_DROPPED = 2;
  localparam int IRQ_BIST_DONE     = 3;
  localparam int IRQ_EPOCH_MISSED  = 4;

  localparam bit [63:0] ID_BASE = 64'h4F53_4F59_0001_0000;
  localparam bit [63:0] LOOP_GAINS_RESET = 64'd10894 << 16;

  localparam int COS_TABLE [16] = '{6, 5, 3, 1, -1, -3, -5, -6, -6, -5, -3, -1, 1, 3, 5, 6};
  localparam int SIN_TABLE [16] = '{1, 3, 5, 6, 6, 5, 3, 1, -1, -3, -5, -6, -6, -5, -3, -1};

  // G2 delay in chips and phase selector taps for PRN 1 to 32 (IS-GPS-200, table 3-Ia)
  localparam int G2_DELAY [33] = '{0,
      5, 6, 7, 8, 17, 18, 139, 140, 141, 251, 252, 254, 255, 256, 257, 258,
      469, 470, 471, 472, 473, 474, 509, 512, 513, 514, 515, 516, 859, 860, 861, 862};
  localparam int G2_TAP_A [33] = '{0,
      2, 3, 4, 5, 1, 2, 1, 2, 3, 2, 3, 5, 6, 7, 8, 9,
      1, 2, 3, 4, 5, 6, 1, 4, 5, 6, 7, 8, 1, 2, 3, 4};
  localparam int G2_TAP_B [33] = '{0,
      6, 7, 8, 9, 9, 10, 8, 9, 10, 3, 4, 6, 7, 8, 9, 10,
      4, 5, 6, 7, 8, 9, 3, 6, 7, 8, 9, 10, 6, 7, 8, 9};
  // first ten chips in octal, as the interface specification lists them
  localparam int FIRST_CHIPS [33] = '{0,
      'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454,
      'o1626, 'o1504, 'o1642, 'o1750, 'o1764, 'o1772, 'o1775, 'o1776,
      'o1156, 'o1467, 'o1633, 'o1715, 'o1746, 'o1763, 'o1063, 'o1706,
      'o1743, 'o1761, 'o1770, 'o1774, 'o1127, 'o1453, 'o1625, 'o1712};

  // C/A generators

  function automatic bit [9:0] g1_step(bit [9:0] g);
    return {g[8:0], g[2] ^ g[9]};
  endfunction

  function automatic bit [9:0] g2_step(bit [9:0] g);
    return {g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
  endfunction

  function automatic int wrap_chip(int n);
    return ((n % 1023) + 1023) % 1023;
  endfunction

  function automatic bit [9:0] g1_state(int steps);
    bit [9:0] g = '1;
    repeat (wrap_chip(steps)) g = g1_step(g);
    return g;
  endfunction

  function automatic bit [9:0] g2_state(int steps);
    bit [9:0] g = '1;
    repeat (wrap_chip(steps)) g = g2_step(g);
    return g;
  endfunction

  // generator word of the set-up window for a satellite at chip index chip
  function automatic bit [63:0] generator_word(int prn, int chip);
    bit [9:0] c = 10'(wrap_chip(chip));
    bit [9:0] a = g1_state(chip - 2);
    bit [9:0] b = g2_state(chip - 2 - G2_DELAY[prn]);
    return {32'b0, 2'b0, c, b, a};
  endfunction

  // whole code of one PRN, one bit a chip, from the phase selector taps
  function automatic bit [1022:0] ca_code(int prn);
    bit [9:0] a = '1;
    bit [9:0] b = '1;
    bit [1022:0] code;
    for (int i = 0; i < 1023; i++) begin
      code[i] = a[9] ^ b[G2_TAP_A[prn] - 1] ^ b[G2_TAP_B[prn] - 1];
      a = g1_step(a);
      b = g2_step(b);
    end
    return code;
  endfunction

  // Check the generators against the listed first chips and the delay form; returns the failures
  function automatic int check_generators();
    int failures = 0;
    for (int prn = 1; prn <= 32; prn++) begin
      bit [1022:0] code = ca_code(prn);
      int first = 0;
      for (int i = 0; i < 10; i++) first = (first << 1) | int'(code[i]);
      if (first != FIRST_CHIPS[prn]) begin
        $display("MODEL CHECK PRN %0d first chips %o, listed %o", prn, first, FIRST_CHIPS[prn]);
        failures++;
      end
      for (int start = 0; start < 1023; start += 97) begin
        bit [63:0] word = generator_word(prn, start);
        bit [9:0] a = word[9:0];
        bit [9:0] b = word[19:10];
        for (int j = 0; j < 5; j++) begin
          if ((a[9 - j] ^ b[9 - j]) != code[wrap_chip(start - 2 + j)]) begin
            $display("MODEL CHECK PRN %0d chip %0d bit %0d disagrees with the tap form", prn, start, j);
            failures++;
          end
        end
      end
    end
    return failures;
  endfunction

  // arithmetic helpers

  function automatic longint saturate(longint x, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (x > high) return high;
    if (x < low) return low;
    return x;
  endfunction

  function automatic int wrap20(int x);
    return (x <<< 12) >>> 12;
  endfunction

  function automatic longint magnitude(longint a, longint b);
    longint x = a < 0 ? -a : a;
    longint y = b < 0 ? -b : b;
    return x > y ? x + (y >> 1) : y + (x >> 1);
  endfunction

  function automatic int sample_value(bit [1:0] s);
    int m = s[0] ? 3 : 1;
    return s[1] ? -m : m;
  endfunction

  function automatic longint signed16(bit [15:0] v);
    return longint'(signed'(v));
  endfunction

  typedef struct {
    bit discarded;
    bit first;
    bit last;
    bit apply;
    int index;
  } block_info_t;

  class corr_model;

    int num_taps;
    int prompt_tap;
    int beats;
    int result_address;

    // host registers
    bit [63:0] control;
    bit [47:0] chan_enable;
    int epoch_blocks;
    bit [63:0] loop_gains;
    bit [4:0] irq_status;
    bit [4:0] irq_enable;
    int overrun_count;
    longint overrun_last;

    // memories, with a flag per word for known contents
    bit [63:0] param[256];
    bit param_known[256];
    bit [63:0] bank[2][256];
    bit bank_known[2][256];
    int host_bank;
    bit [31:0] host_epoch;
    bit host_epoch_known;

    // channel state
    bit [31:0] carrier_phase[CHANNELS];
    bit [31:0] carrier_rate[CHANNELS];
    bit [31:0] code_fraction[CHANNELS];
    bit [31:0] code_rate[CHANNELS];
    bit [9:0] code_chip[CHANNELS];
    bit [9:0] g1[CHANNELS];
    bit [9:0] g2[CHANNELS];
    bit [63:0] pending_rate[CHANNELS];
    bit phase_known[CHANNELS];
    bit generator_known[CHANNELS];
    bit rate_known[CHANNELS];
    bit pending_known[CHANNELS];
    int acc[CHANNELS][2 * MAX_TAPS];

    // epoch timer and enables
    bit [47:0] effective;
    bit [47:0] last_effective;
    int age[CHANNELS];
    bit started;
    int block_index;
    int epoch_length;
    int epoch_number;
    bit halted;

    // vector engine, one epoch
    bit [47:0] dump_mask;
    bit [47:0] included_mask;
    longint sum_x, sum_y, sum_z, sum_b;
    bit sums_known;

    // statistics
    int accepted_blocks;
    int results_count;
    int setup_dropped;
    int dump_sum[CHANNELS][2 * MAX_TAPS];

    function new(int taps);
      num_taps = taps;
      prompt_tap = (taps - 1) / 2;
      beats = (taps + 2) / 2;
      result_address = 1 + CHANNELS * beats;
      chip_reset();
      for (int a = 0; a < 256; a++) begin
        param[a] = 0;
        param_known[a] = 0;
        bank[0][a] = 0;
        bank[1][a] = 0;
        bank_known[0][a] = 0;
        bank_known[1][a] = 0;
      end
    endfunction

    // Forget every memory word, as after BIST or a reset that may tear a write
    function void forget_memories();
      for (int a = 0; a < 256; a++) begin
        param_known[a] = 0;
        bank_known[0][a] = 0;
        bank_known[1][a] = 0;
      end
      for (int g = 0; g < CHANNELS; g++) forget_channel(g);
      host_epoch_known = 0;
    endfunction

    function void forget_channel(int g);
      phase_known[g] = 0;
      generator_known[g] = 0;
      rate_known[g] = 0;
      pending_known[g] = 0;
    endfunction

    function void chip_reset();
      control = 0;
      chan_enable = 0;
      epoch_blocks = 1023;
      loop_gains = LOOP_GAINS_RESET;
      irq_status = 0;
      irq_enable = 0;
      overrun_count = 0;
      overrun_last = 0;
      accepted_blocks = 0;
      results_count = 0;
      setup_dropped = 0;
      for (int g = 0; g < CHANNELS; g++) begin
        carrier_phase[g] = 0;
        carrier_rate[g] = 0;
        code_fraction[g] = 0;
        code_rate[g] = 0;
        code_chip[g] = 0;
        g1[g] = 0;
        g2[g] = 0;
        pending_rate[g] = 0;
        for (int f = 0; f < 2 * MAX_TAPS; f++) acc[g][f] = 0;
        for (int f = 0; f < 2 * MAX_TAPS; f++) dump_sum[g][f] = 0;
      end
      effective = 0;
      forget_memories();
      track_reset();
      halted = 0;
    endfunction

    function void track_reset();
      // channels in flight may be torn by the reset
      for (int g = 0; g < CHANNELS; g++) begin
        if (effective[g]) forget_channel(g);
        age[g] = 0;
      end
      effective = 0;
      last_effective = 0;
      started = 0;
      block_index = 0;
      epoch_length = epoch_blocks;
      epoch_number = 0;
      halted = 0;
      // the first results after a reset go to u_epoch_ram0
      host_bank = 1;
      host_epoch_known = 0;
      for (int a = 0; a < 256; a++) begin
        bank_known[0][a] = 0;
        bank_known[1][a] = 0;
      end
      clear_engine();
    endfunction

    function void clear_engine();
      dump_mask = 0;
      included_mask = 0;
      sum_x = 0;
      sum_y = 0;
      sum_z = 0;
      sum_b = 0;
      sums_known = 1;
    endfunction

    function bit channel_known(int g);
      return phase_known[g] && generator_known[g] && rate_known[g];
    endfunction

    // host writes

    function void write(bit [15:0] address, bit [63:0] data);
      if (address == REG_CONTROL) write_control(data);
      else if (address == REG_CHAN_ENABLE) chan_enable = data[47:0];
      else if (address == REG_EPOCH_BLOCKS) epoch_blocks = data[9:0] < 8 ? 8 : int'(data[9:0]);
      else if (address == REG_LOOP_GAINS) loop_gains = {32'b0, data[31:0]};
      else if (address == REG_IRQ_STATUS) irq_status = irq_status & ~data[4:0];
      else if (address == REG_IRQ_ENABLE) irq_enable = data[4:0];
      else if (address == REG_BIST) begin
        if (data[0] && !control[CONTROL_TRACK_RESET]) start_bist();
      end
      else if (address[15:8] == WIN_PARAM[15:8]) begin
        param[address[7:0]] = data;
        param_known[address[7:0]] = 1;
      end
      else if (address[15:8] == WIN_SETUP[15:8] && address[7:0] < 8'(4 * CHANNELS)) begin
        setup(int'(address[7:2]), int'(address[1:0]), data);
      end
    endfunction

    function void write_control(bit [63:0] data);
      bit [63:0] next = data & 64'h33;
      if (next[CONTROL_TRACK_RESET] && !control[CONTROL_TRACK_RESET]) track_reset();
      control = next;
    endfunction

    function void start_bist();
      halted = 1;
      forget_memories();
    endfunction

    function void setup(int g, int word, bit [63:0] data);
      if (word == 0) return;
      if (chan_enable[g] || effective[g] || control[CONTROL_TRACK_RESET]) begin
        irq_status[IRQ_SETUP_DROPPED] = 1;
        setup_dropped++;
        return;
      end
      if (halted) return;
      case (word)
        1: begin
          carrier_phase[g] = data[63:32];
          code_fraction[g] = data[31:0];
          phase_known[g] = 1;
        end
        2: begin
          code_chip[g] = data[29:20];
          g2[g] = data[19:10];
          g1[g] = data[9:0];
          generator_known[g] = 1;
        end
        default: begin
          carrier_rate[g] = data[63:32];
          code_rate[g] = data[31:0];
          pending_rate[g] = data;
          rate_known[g] = 1;
          pending_known[g] = 1;
        end
      endcase
    endfunction

    function void dropped_block(longint capture_index);
      overrun_count++;
      overrun_last = capture_index;
      irq_status[IRQ_OVERRUN] = 1;
    endfunction

    // expected register reads; returns 0 where the model does not know the value
    function bit expected_register(bit [15:0] address, output bit [63:0] value);
      value = 0;
      case (address)
        REG_ID: value = ID_BASE | 64'(num_taps);
        REG_CONTROL: value = control;
        REG_CHAN_ENABLE: value = {16'b0, chan_enable};
        REG_EPOCH_BLOCKS: value = 64'(epoch_blocks);
        REG_LOOP_GAINS: value = loop_gains;
        REG_IRQ_ENABLE: value = 64'(irq_enable);
        REG_OVERRUN: value = {32'(overrun_last), 32'(overrun_count)};
        default: begin
          if (address[15:8] == WIN_PARAM[15:8]) begin
            value = param[address[7:0]];
            return param_known[address[7:0]];
          end
          if (address[15:8] == WIN_EPOCH[15:8]) begin
            value = bank[host_bank][address[7:0]];
            return bank_known[host_bank][address[7:0]];
          end
          // unmapped addresses read as zero
          if (address > REG_BLOCK_CYCLES && address < WIN_PARAM) return 1;
          if (address[15:12] <= 4'h2 && address[11:8] != 4'h0) return 1;
          if (address >= 16'h3100) return 1;
          return 0;
        end
      endcase
      return 1;
    endfunction

    // one accepted block with its 16 samples
    function block_info_t block(bit [63:0] data);
      block_info_t info;
      info.discarded = 0;
      info.first = 0;
      info.last = 0;
      info.apply = 0;
      info.index = 0;
      if (control[CONTROL_TRACK_RESET] || halted) begin
        info.discarded = 1;
        return info;
      end
      accepted_blocks++;

      // tag the block
      info.first = block_index == 0;
      if (info.first) begin
        if (started) begin
          for (int g = 0; g < CHANNELS; g++) begin
            if (effective[g] && ((g / 4) % 2 == 1)) dump(g);
          end
          results();
          epoch_number++;
        end
        started = 1;
        epoch_length = epoch_blocks;
      end else begin
        effective = chan_enable;
      end
      info.last = block_index == epoch_length - 1;
      info.apply = block_index == 3;
      info.index = block_index;

      for (int g = 0; g < CHANNELS; g++) begin
        if (!effective[g]) age[g] = 0;
      end

      // run the enabled channels
      for (int g = 0; g < CHANNELS; g++) begin
        if (!effective[g]) continue;
        if (info.first || !last_effective[g]) begin
          for (int f = 0; f < 2 * MAX_TAPS; f++) acc[g][f] = 0;
        end
        if (info.apply) begin
          carrier_rate[g] = pending_rate[g][63:32];
          code_rate[g] = pending_rate[g][31:0];
          rate_known[g] = pending_known[g];
        end
        for (int n = 0; n < 16; n++) run_sample(g, data[4 * n + 3 -: 4]);
        if (info.last && ((g / 4) % 2 == 0)) dump(g);
      end

      last_effective = effective;
      block_index++;
      if (block_index == epoch_length) block_index = 0;
      return info;
    endfunction

    function void run_sample(int g, bit [3:0] sample);
      int si = sample_value(sample[3:2]);
      int sq = sample_value(sample[1:0]);
      int m = int'(carrier_phase[g][31:28]);
      int wi = si * COS_TABLE[m] + sq * SIN_TABLE[m];
      int wq = sq * COS_TABLE[m] - si * SIN_TABLE[m];
      bit [32:0] step;
      for (int t = 0; t < num_taps; t++) begin
        int d = prompt_tap - t;
        int h = int'(code_fraction[g][31]);
        int j = (h + d + 4) / 2;
        bit x = g1[g][9 - j] ^ g2[g][9 - j];
        if (x) begin
          acc[g][2 * t] = wrap20(acc[g][2 * t] - wi);
          acc[g][2 * t + 1] = wrap20(acc[g][2 * t + 1] - wq);
        end else begin
          acc[g][2 * t] = wrap20(acc[g][2 * t] + wi);
          acc[g][2 * t + 1] = wrap20(acc[g][2 * t + 1] + wq);
        end
      end
      carrier_phase[g] = carrier_phase[g] + carrier_rate[g];
      step = {1'b0, code_fraction[g]} + {2'b0, code_rate[g][30:0]};
      code_fraction[g] = step[31:0];
      if (step[32]) begin
        code_chip[g] = code_chip[g] == 10'd1022 ? 10'd0 : code_chip[g] + 10'd1;
        g1[g] = g1_step(g1[g]);
        g2[g] = g2_step(g2[g]);
      end
    endfunction

    function bit [15:0] dump_field(int g, int f);
      if (f >= 2 * num_taps) return 0;
      return 16'(saturate(longint'(acc[g][f]), 16));
    endfunction

    function void dump(int g);
      int active = 1 - host_bank;
      bit known = channel_known(g);
      bit [63:0] words[4];
      longint ei, eq, pi, pq, li, lq, prev_i, prev_q;
      longint code_error, cross_product, freq_error, residual, kc, kf;
      bit residual_known;

      // pack the beats
      for (int b = 0; b < 4; b++) words[b] = 0;
      for (int f = 0; f < 4 * beats; f++) words[f / 4][16 * (f % 4) +: 16] = dump_field(g, f);
      words[beats - 1][63:32] = {code_chip[g], code_fraction[g][31:10]};
      for (int b = 0; b < beats; b++) begin
        bank[active][1 + g * beats + b] = words[b];
        bank_known[active][1 + g * beats + b] = known;
      end

      // keep the sums before saturation for the bench's correlation check
      for (int f = 0; f < 2 * MAX_TAPS; f++) dump_sum[g][f] = acc[g][f];

      // discriminators
      ei = signed16(dump_field(g, 2 * (prompt_tap - 1)));
      eq = signed16(dump_field(g, 2 * (prompt_tap - 1) + 1));
      pi = signed16(dump_field(g, 2 * prompt_tap));
      pq = signed16(dump_field(g, 2 * prompt_tap + 1));
      li = signed16(dump_field(g, 2 * (prompt_tap + 1)));
      lq = signed16(dump_field(g, 2 * (prompt_tap + 1) + 1));
      prev_i = signed16(param[8'h80 + g][63:48]);
      prev_q = signed16(param[8'h80 + g][47:32]);
      code_error = magnitude(ei, eq) - magnitude(li, lq);
      cross_product = prev_i * pq - prev_q * pi;
      freq_error = cross_product >>> 15;
      kc = longint'(signed'(loop_gains[7:0]));
      kf = longint'(signed'(loop_gains[15:8]));
      residual = saturate(code_error * kc + freq_error * kf, 24);
      residual_known = known && param_known[8'h80 + g];

      // sums of the included channels
      if (age[g] == 2) begin
        longint ux = signed16(param[8'h40 + g][63:48]);
        longint uy = signed16(param[8'h40 + g][47:32]);
        longint uz = signed16(param[8'h40 + g][31:16]);
        included_mask[g] = 1;
        sum_x += ux * residual;
        sum_y += uy * residual;
        sum_z += uz * residual;
        sum_b += residual;
        if (!residual_known || !param_known[8'h40 + g]) sums_known = 0;
      end

      param[8'h80 + g] = {16'(pi), 16'(pq), 32'b0};
      param_known[8'h80 + g] = known;
      dump_mask[g] = 1;
      if (age[g] < 2) age[g]++;
    endfunction

    function void results();
      int active = 1 - host_bank;
      int r = result_address;
      longint vx = saturate(sum_x >>> 15, 24);
      longint vy = saturate(sum_y >>> 15, 24);
      longint vz = saturate(sum_z >>> 15, 24);
      longint vb = saturate(sum_b, 24);

      // rates for the included channels
      for (int g = 0; g < CHANNELS; g++) begin
        if (!included_mask[g]) continue;
        begin
          longint ux = signed16(param[8'h40 + g][63:48]);
          longint uy = signed16(param[8'h40 + g][47:32]);
          longint uz = signed16(param[8'h40 + g][31:16]);
          longint doppler = saturate(((ux * vx + uy * vy + uz * vz) >>> 15) + vb, 24);
          longint kcode = longint'(signed'(loop_gains[31:16]));
          bit [31:0] carrier = param[g][63:32] + 32'(doppler);
          bit [31:0] code = param[g][31:0] + 32'((doppler * kcode) >>> 24);
          pending_rate[g] = {carrier, code};
          pending_known[g] = sums_known && param_known[g];
        end
      end

      // result words and trailer
      bank[active][0] = 64'(epoch_number);
      bank[active][r] = {6'b0, 10'(epoch_length), dump_mask};
      bank[active][r + 1] = {16'b0, included_mask};
      bank[active][r + 2] = {32'(vx), 32'(vy)};
      bank[active][r + 3] = {32'(vz), 32'(vb)};
      bank[active][255] = 64'(epoch_number);
      bank_known[active][0] = 1;
      bank_known[active][r] = 1;
      bank_known[active][r + 1] = 1;
      bank_known[active][r + 2] = sums_known;
      bank_known[active][r + 3] = sums_known;
      bank_known[active][255] = 1;

      if (control[CONTROL_FREEZE]) begin
        irq_status[IRQ_EPOCH_MISSED] = 1;
      end else begin
        host_bank = active;
        host_epoch = 32'(epoch_number);
        host_epoch_known = 1;
        irq_status[IRQ_RESULTS] = 1;
      end
      results_count++;
      clear_engine();
    endfunction

  endclass

endpackage
