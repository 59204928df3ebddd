// Lane channel sequencer

module lane_sequencer
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // block from the edge registers
  input  logic [1:0]  lane_id,
  input  logic        smp_valid,
  input  logic        smp_epoch_first,
  input  logic        smp_epoch_last,
  input  logic        smp_apply,
  input  logic [11:0] cfg_enable,

  // held rate word
  input  logic        hold_valid,
  input  logic [5:0]  hold_addr,
  output logic        hold_take,

  // oscillators
  output logic        block_load,
  output logic        nco_run,
  output logic        nco_first,
  output logic [2:0]  nco_pair,
  output logic        rate_shadow_load,
  output logic        generator_shadow_load,
  output logic        slot_start,
  output logic        phase_initial,

  // correlator
  output logic        window,
  output logic        window_first,
  output logic        window_bank,
  output logic        arrive,
  output logic [1:0]  arrive_word,
  output logic        arrive_extra,
  output logic        arrive_bank,
  output logic        arrive_clear,
  output logic        acc_wdata_load,
  output logic [1:0]  acc_wdata_word,
  output logic        acc_wdata_bank,
  output logic        extra_bank,
  output logic [2:0]  state_source,

  // dump stream
  output logic        stream_valid,
  output logic [2:0]  stream_index,
  output logic        stream_even,
  output logic [3:0]  stream_channel,

  // memory requests
  output logic        state_rd,
  output logic        state_wr,
  output logic [5:0]  state_addr,
  output logic        acc_rd,
  output logic        acc_wr,
  output logic [5:0]  acc_addr,

  // status
  output logic [7:0]  stat_block_cycles,
  output logic        stat_overrun
);

  // The slot index is the processed channel plus one, so that index 0 is
  // the fill slot that reads channel 0 and index 13 the write-back of 11.
  localparam int AW = ACC_WORDS_IN_ACC_RAM;
  localparam bit EXTRA = (ACC_WORDS > 4);
  localparam logic [3:0] CHANNELS = 4'(NUM_CHANNELS);
  localparam logic [3:0] LAST_SLOT = CHANNELS + 4'd1;
  localparam logic [2:0] LAST_PHASE = 3'(AW);
  localparam logic [2:0] START_PHASE = 3'd3;

  logic        held_q;
  logic [7:0]  wait_q;
  logic [7:0]  age_q;
  logic [7:0]  stat_q;
  logic        running_q;
  logic [3:0]  slot_q;
  logic [2:0]  phase_q;
  logic        first_q;
  logic        last_q;
  logic        apply_q;
  logic [11:0] enable_q;
  logic [11:0] previous_q;

  logic        pending;
  logic [7:0]  wait_count;
  logic [3:0]  offset;
  logic        at_last;
  logic        start;
  logic [8:0]  age_start;
  logic [7:0]  age_next;

  // hold and start blocks
  assign pending = smp_valid | held_q;
  assign wait_count = smp_valid ? 8'd0 : wait_q;
  assign offset = 4'(lane_id) * 4'(BEATS);
  assign at_last = running_q & (slot_q == LAST_SLOT) & (phase_q == LAST_PHASE);
  assign start = pending & (wait_count >= 8'(offset)) & (~running_q | at_last);
  assign block_load = start;

  // The age counts from the cycle in which the block was at the port, one
  // before the edge register, and ends with the last write-back request.
  assign age_start = 9'(wait_count) + 9'd2;
  assign age_next = start ? ((age_start > 9'd255) ? 8'd255 : age_start[7:0]) : ((age_q == 8'd255) ? age_q : age_q + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      wait_q <= 8'd0;
      age_q <= 8'd0;
    end else begin
      held_q <= pending & ~start;
      wait_q <= (wait_count == 8'd255) ? wait_count : wait_count + 8'd1;
      age_q <= age_next;
    end
  end

  // latch the block attributes
  logic block_clk;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
      apply_q <= 1'b0;
      enable_q <= 12'd0;
      previous_q <= 12'd0;
    end else begin
      first_q <= smp_epoch_first;
      last_q <= smp_epoch_last;
      apply_q <= smp_apply;
      enable_q <= cfg_enable;
      previous_q <= enable_q;
    end
  end

  // step the slot position
  logic        running_next;
  logic [3:0]  slot_view;
  logic [2:0]  phase_view;
  logic [3:0]  slot_next;
  logic [2:0]  phase_next;
  logic [15:0] enable_view;
  logic        apply_view;

  assign running_next = start | (running_q & ~at_last);
  assign slot_view = start ? 4'd0 : slot_q;
  assign phase_view = start ? START_PHASE : phase_q;
  assign slot_next = (phase_view == 3'd7) ? slot_view + 4'd1 : slot_view;
  assign phase_next = phase_view + 3'd1;
  assign enable_view = {4'd0, start ? cfg_enable : enable_q};
  assign apply_view = start ? smp_apply : apply_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      slot_q <= 4'd0;
      phase_q <= 3'd0;
    end else begin
      running_q <= running_next;
      if (running_next) begin
        slot_q <= slot_next;
        phase_q <= phase_next;
      end
    end
  end

  // find the neighbouring channels
  logic [3:0] next_current;
  logic [3:0] next_previous;
  logic       next_current_ok;
  logic       next_previous_ok;
  logic       next_following_ok;

  assign next_current = slot_next - 4'd1;
  assign next_previous = slot_next - 4'd2;
  assign next_current_ok = running_next & (slot_next >= 4'd1) & (slot_next <= CHANNELS) & enable_view[next_current];
  assign next_previous_ok = running_next & (slot_next >= 4'd2) & enable_view[next_previous];
  assign next_following_ok = running_next & (slot_next < CHANNELS) & enable_view[slot_next];

  // decode the memory schedule
  logic       state_read;
  logic       state_write;
  logic [5:0] state_address;
  logic [2:0] state_kind;
  logic       acc_read;
  logic       acc_write;
  logic [5:0] acc_address;
  logic [1:0] acc_word;

  always_comb begin
    state_read = 1'b0;
    state_write = 1'b0;
    state_address = {next_current, WORD_RATES};
    state_kind = STATE_SOURCE_NONE;
    acc_read = 1'b0;
    acc_write = 1'b0;
    acc_address = {next_previous, 2'd0};
    acc_word = 2'd0;
    case (phase_next)
      3'd0: begin
        if (apply_view && next_previous_ok) begin
          state_write = 1'b1;
          state_address = {next_previous, WORD_RATES};
          state_kind = STATE_SOURCE_RATES;
        end
        if (AW > 3 && next_current_ok) begin
          acc_read = 1'b1;
          acc_address = {next_current, 2'd3};
        end
      end
      3'd1: begin
        if (next_previous_ok) begin
          state_write = 1'b1;
          state_address = {next_previous, WORD_PHASE};
          state_kind = STATE_SOURCE_PHASE;
          acc_write = 1'b1;
          acc_address = {next_previous, 2'd0};
          acc_word = 2'd0;
        end
      end
      3'd2: begin
        if (next_previous_ok) begin
          state_write = 1'b1;
          state_address = {next_previous, WORD_GENERATOR};
          state_kind = STATE_SOURCE_GENERATOR;
          acc_write = 1'b1;
          acc_address = {next_previous, 2'd1};
          acc_word = 2'd1;
        end
      end
      3'd3: begin
        if (EXTRA && next_previous_ok) begin
          state_write = 1'b1;
          state_address = EXTRA_BASE + 6'(next_previous);
          state_kind = STATE_SOURCE_EXTRA;
        end
        if (AW > 2 && next_previous_ok) begin
          acc_write = 1'b1;
          acc_address = {next_previous, 2'd2};
          acc_word = 2'd2;
        end
      end
      3'd4: begin
        if (next_following_ok) begin
          state_read = 1'b1;
          state_address = {slot_next, apply_view ? WORD_PENDING : WORD_RATES};
        end
        if (AW > 3 && next_previous_ok) begin
          acc_write = 1'b1;
          acc_address = {next_previous, 2'd3};
          acc_word = 2'd3;
        end
      end
      3'd5: begin
        if (next_following_ok) begin
          state_read = 1'b1;
          state_address = {slot_next, WORD_GENERATOR};
          acc_read = 1'b1;
          acc_address = {slot_next, 2'd0};
        end
      end
      3'd6: begin
        if (next_following_ok) begin
          state_read = 1'b1;
          state_address = {slot_next, WORD_PHASE};
          acc_read = 1'b1;
          acc_address = {slot_next, 2'd1};
        end
      end
      default: begin
        if (EXTRA && next_following_ok) begin
          state_read = 1'b1;
          state_address = EXTRA_BASE + 6'(slot_next);
        end
        if (AW > 2 && next_following_ok) begin
          acc_read = 1'b1;
          acc_address = {slot_next, 2'd2};
        end
      end
    endcase
  end

  // fill a free state cycle
  logic take;

  assign take = hold_valid & ~state_read & ~state_write;
  assign hold_take = take;
  assign state_source = take ? STATE_SOURCE_HOLD : state_kind;
  assign acc_wdata_load = acc_write;
  assign acc_wdata_word = acc_word;
  assign acc_wdata_bank = slot_q[0];
  assign extra_bank = slot_q[0];

  // register the requests
  logic       state_rd_q;
  logic       state_wr_q;
  logic [5:0] state_addr_q;
  logic       acc_rd_q;
  logic       acc_wr_q;
  logic [5:0] acc_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_rd_q <= 1'b0;
      state_wr_q <= 1'b0;
      acc_rd_q <= 1'b0;
      acc_wr_q <= 1'b0;
      state_addr_q <= 6'd0;
      acc_addr_q <= 6'd0;
    end else begin
      state_rd_q <= state_read;
      state_wr_q <= state_write | take;
      acc_rd_q <= acc_read;
      acc_wr_q <= acc_write;
      if (state_read | state_write | take) begin
        state_addr_q <= take ? hold_addr : state_address;
      end
      if (acc_read | acc_write) begin
        acc_addr_q <= acc_address;
      end
    end
  end

  assign state_rd = state_rd_q;
  assign state_wr = state_wr_q;
  assign state_addr = state_addr_q;
  assign acc_rd = acc_rd_q;
  assign acc_wr = acc_wr_q;
  assign acc_addr = acc_addr_q;

  // decode the datapath controls
  logic        next_in_channel;
  logic [15:0] previous_view;
  logic        first_view;
  logic        last_view;
  logic        odd_stream;
  logic        even_stream;

  assign next_in_channel = running_next & (slot_next >= 4'd1) & (slot_next <= CHANNELS);
  assign previous_view = {4'd0, start ? enable_q : previous_q};
  assign first_view = start ? smp_epoch_first : first_q;
  assign last_view = start ? smp_epoch_last : last_q;

  // Odd channels dump the words as they are read at the first block, even
  // channels the words as they are written at the last block. Word 0 of a
  // channel is read in the last cycle of the slot before its own.
  assign odd_stream = first_view & ((phase_next == 3'd7) ? (next_following_ok & slot_next[0]) : (next_current_ok & next_current[0] & (32'(phase_next) < BEATS)));
  assign even_stream = last_view & next_previous_ok & ~next_previous[0] & (phase_next >= 3'd1) & (32'(phase_next) <= BEATS + 1);

  logic       nco_run_q;
  logic       nco_first_q;
  logic [2:0] nco_pair_q;
  logic       rate_shadow_load_q;
  logic       generator_shadow_load_q;
  logic       slot_start_q;
  logic       phase_initial_q;
  logic       window_q;
  logic       window_first_q;
  logic       window_bank_q;
  logic       arrive_q;
  logic [1:0] arrive_word_q;
  logic       arrive_extra_q;
  logic       arrive_bank_q;
  logic       arrive_clear_q;
  logic       stream_valid_q;
  logic [2:0] stream_index_q;
  logic       stream_even_q;
  logic [3:0] stream_channel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_run_q <= 1'b0;
      nco_first_q <= 1'b0;
      nco_pair_q <= 3'd0;
      rate_shadow_load_q <= 1'b0;
      generator_shadow_load_q <= 1'b0;
      slot_start_q <= 1'b0;
      phase_initial_q <= 1'b0;
      window_q <= 1'b0;
      window_first_q <= 1'b0;
      window_bank_q <= 1'b0;
      arrive_q <= 1'b0;
      arrive_word_q <= 2'd0;
      arrive_extra_q <= 1'b0;
      arrive_bank_q <= 1'b0;
      arrive_clear_q <= 1'b0;
      stream_valid_q <= 1'b0;
      stream_index_q <= 3'd0;
      stream_even_q <= 1'b0;
      stream_channel_q <= 4'd0;
    end else begin
      nco_run_q <= next_in_channel;
      nco_first_q <= next_in_channel & (phase_next == 3'd0);
      nco_pair_q <= phase_next;
      rate_shadow_load_q <= running_next & (phase_next == 3'd6) & (slot_next < CHANNELS);
      generator_shadow_load_q <= running_next & (phase_next == 3'd7) & (slot_next < CHANNELS);
      slot_start_q <= running_next & (phase_next == 3'd0) & (slot_next >= 4'd1);
      phase_initial_q <= first_view;
      window_q <= (phase_next >= 3'd1) ? next_current_ok : next_previous_ok;
      window_first_q <= (phase_next == 3'd1);
      window_bank_q <= (phase_next >= 3'd1) ? ~slot_next[0] : slot_next[0];
      arrive_q <= (phase_next == 3'd7) ? next_following_ok : (next_current_ok & (32'(phase_next) < AW - 1));
      arrive_word_q <= phase_next[1:0] + 2'd1;
      arrive_extra_q <= EXTRA & next_current_ok & (phase_next == 3'd1);
      arrive_bank_q <= (phase_next == 3'd7) ? slot_next[0] : ~slot_next[0];
      arrive_clear_q <= first_view | ~previous_view[(phase_next == 3'd7) ? slot_next : next_current];
      stream_valid_q <= odd_stream | even_stream;
      stream_index_q <= even_stream ? phase_next - 3'd1 : phase_next + 3'd1;
      stream_even_q <= even_stream;
      stream_channel_q <= even_stream ? next_previous : ((phase_next == 3'd7) ? slot_next : next_current);
    end
  end

  assign nco_run = nco_run_q;
  assign nco_first = nco_first_q;
  assign nco_pair = nco_pair_q;
  assign rate_shadow_load = rate_shadow_load_q;
  assign generator_shadow_load = generator_shadow_load_q;
  assign slot_start = slot_start_q;
  assign phase_initial = phase_initial_q;
  assign window = window_q;
  assign window_first = window_first_q;
  assign window_bank = window_bank_q;
  assign arrive = arrive_q;
  assign arrive_word = arrive_word_q;
  assign arrive_extra = arrive_extra_q;
  assign arrive_bank = arrive_bank_q;
  assign arrive_clear = arrive_clear_q;
  assign stream_valid = stream_valid_q;
  assign stream_index = stream_index_q;
  assign stream_even = stream_even_q;
  assign stream_channel = stream_channel_q;

  // report the block time
  logic stat_clk;

  clock_gate u_stat_gate (
    .clk(clk),
    .enable(at_last),
    .test_enable(scan_en),
    .gclk(stat_clk)
  );

  always_ff @(posedge stat_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_q <= 8'd0;
    end else begin
      stat_q <= age_q;
    end
  end

  assign stat_block_cycles = stat_q;
  assign stat_overrun = held_q;

  // check the block and schedule rules
  assert property (@(posedge clk) disable iff (!rst_n) !(smp_valid && held_q));
  assert property (@(posedge clk) disable iff (!rst_n) !(smp_valid && smp_epoch_first && smp_epoch_last));
  assert property (@(posedge clk) disable iff (!rst_n) !(state_read && state_write));
  assert property (@(posedge clk) disable iff (!rst_n) !(acc_read && acc_write));

endmodule
