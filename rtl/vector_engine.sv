// Vector update engine

module vector_engine
  import corr_lane_pkg::*;
(
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,

  // block events
  input  logic         blk_issue,
  input  logic         blk_first,
  input  logic         blk_last,
  input  logic         blk_apply,
  input  logic [47:0]  blk_enable,
  input  logic [9:0]   epoch_blocks,

  // dump beats from the lanes
  input  logic [3:0]   lane_dump_valid,
  input  logic [15:0]  lane_dump_channel,
  input  logic [7:0]   lane_dump_beat,
  input  logic [255:0] lane_dump_data,

  // loop gains
  input  logic [7:0]   kc,
  input  logic [7:0]   kf,
  input  logic [15:0]  kcode,
  input  logic         freeze,

  // host port
  input  logic         host_req,
  input  logic         host_write,
  input  logic         host_space,
  input  logic [7:0]   host_addr,
  input  logic [63:0]  host_wdata,
  output logic         host_done,
  output logic [63:0]  host_rdata,

  // set-up words
  input  logic         setup_valid,
  input  logic [5:0]   setup_channel,
  input  logic [1:0]   setup_kind,
  input  logic [63:0]  setup_data,
  output logic         setup_ready,

  // rate bus
  output logic         rate_valid,
  output logic [1:0]   rate_lane,
  output logic [3:0]   rate_channel,
  output logic [1:0]   rate_kind,
  output logic [63:0]  rate_data,

  // bank status and events
  output logic         host_bank,
  output logic [31:0]  host_epoch,
  output logic         ev_results,
  output logic         ev_missed,

  // parameter memory
  output logic         param_rd,
  output logic         param_wr,
  output logic [7:0]   param_addr,
  output logic [63:0]  param_wdata,
  input  logic [63:0]  param_rdata,

  // epoch memory banks
  output logic         epoch0_rd,
  output logic         epoch0_wr,
  output logic [7:0]   epoch0_addr,
  output logic [63:0]  epoch0_wdata,
  input  logic [63:0]  epoch0_rdata,
  output logic         epoch1_rd,
  output logic         epoch1_wr,
  output logic [7:0]   epoch1_addr,
  output logic [63:0]  epoch1_wdata,
  input  logic [63:0]  epoch1_rdata
);

  localparam logic [7:0] RESULT_ADDR = 8'(1 + 48 * BEATS);
  localparam logic [7:0] TRAILER_ADDR = 8'd255;

  // broadcast cycle of the last rate word (channel 47 at 2g + 9)
  localparam logic [6:0] BROADCAST_END = 7'd103;

  typedef enum logic [1:0] {
    RESULT_IDLE,
    RESULT_BROADCAST,
    RESULT_TRAILER
  } result_state_t;

  function automatic logic [23:0] saturate(input logic [32:0] value);
    if (value[32:23] == '0 || value[32:23] == '1) begin
      saturate = value[23:0];
    end else if (value[32]) begin
      saturate = 24'h80_0000;
    end else begin
      saturate = 24'h7F_FFFF;
    end
  endfunction

  // update schedule phase
  logic [1:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // judge dumps at their block's issue
  //
  // A channel's age changes only at blocks and at its own dumps, so judging
  // each dump when its block is issued gives the result of judging it on
  // arrival. It also keeps a dump that leaves a lane late from seeing the
  // clear of the next block.

  logic        block_clk;
  logic [95:0] age_q;
  logic [95:0] age_next;
  logic [47:0] included_q;
  logic [47:0] included_next;

  for (genvar g = 0; g < 48; g++) begin : g_channel
    localparam bit ODD = ((g / 4) % 2) == 1;
    logic [1:0] age;
    logic       dumps;
    logic       judged;

    assign age = age_q[2*g +: 2];
    assign dumps = blk_enable[g] && (ODD ? blk_first : blk_last);
    assign judged = dumps && age == 2'd2;

    always_comb begin
      if (!blk_enable[g]) begin
        age_next[2*g +: 2] = 2'd0;
      end else if (dumps && age != 2'd2) begin
        age_next[2*g +: 2] = age + 2'd1;
      end else begin
        age_next[2*g +: 2] = age;
      end
    end

    if (ODD) begin : g_odd
      assign included_next[g] = blk_first ? judged : (blk_last ? 1'b0 : included_q[g]);
    end else begin : g_even
      assign included_next[g] = blk_last ? judged : included_q[g];
    end
  end

  clock_gate u_block_gate (
    .clk(clk),
    .enable(blk_issue),
    .test_enable(scan_en),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= '0;
      included_q <= '0;
    end else begin
      age_q <= age_next;
      included_q <= included_next;
    end
  end

  // epoch in flight: expected and received dumps

  logic        last_issue;
  logic        first_issue;
  logic [23:0] half_enable;
  logic [5:0]  half_count;
  logic        in_flight_q;
  logic        first_seen_q;
  logic [5:0]  expected_q;
  logic [5:0]  received_q;
  logic        dump_done;
  logic [5:0]  dump_channel;
  logic        epoch_end;

  assign last_issue = blk_issue && blk_last;
  assign first_issue = blk_issue && blk_first && in_flight_q;

  // count even channels at the last block, odd ones at block 0
  always_comb begin
    half_count = '0;
    for (int i = 0; i < 24; i++) begin
      half_enable[i] = blk_last ? blk_enable[8*(i/4) + i%4] : blk_enable[8*(i/4) + 4 + i%4];
      half_count = half_count + 6'(half_enable[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= 1'b0;
      first_seen_q <= 1'b0;
      expected_q <= '0;
      received_q <= '0;
    end else begin
      if (last_issue) begin
        in_flight_q <= 1'b1;
        first_seen_q <= 1'b0;
        expected_q <= half_count;
        received_q <= '0;
      end else begin
        if (first_issue) begin
          first_seen_q <= 1'b1;
          expected_q <= expected_q + half_count;
        end
        if (dump_done && in_flight_q) begin
          received_q <= received_q + 6'd1;
        end
        if (epoch_end) begin
          in_flight_q <= 1'b0;
          first_seen_q <= 1'b0;
        end
      end
    end
  end

  // dump mask and epoch length of the epoch in flight
  logic        mask_clk;
  logic        mask_load;
  logic [47:0] dump_mask_q;
  logic        length_clk;
  logic [9:0]  blocks_q;

  assign mask_load = last_issue || dump_done;

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(mask_load),
    .test_enable(scan_en),
    .gclk(mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_mask_q <= '0;
    end else if (last_issue) begin
      dump_mask_q <= '0;
    end else begin
      dump_mask_q <= dump_mask_q | (48'd1 << dump_channel);
    end
  end

  clock_gate u_length_gate (
    .clk(clk),
    .enable(last_issue),
    .test_enable(scan_en),
    .gclk(length_clk)
  );

  always_ff @(posedge length_clk) begin
    blocks_q <= epoch_blocks;
  end

  // epoch bank writer and dump capture

  logic        word_valid;
  logic        word_urgent;
  logic [7:0]  word_addr;
  logic [63:0] word_data;
  logic        word_taken;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic        beat_valid;
  logic [5:0]  beat_channel;
  logic [1:0]  beat_index;

  engine_dump_writer u_dump_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lane_dump_valid(lane_dump_valid),
    .lane_dump_channel(lane_dump_channel),
    .lane_dump_beat(lane_dump_beat),
    .lane_dump_data(lane_dump_data),
    .word_valid(word_valid),
    .word_urgent(word_urgent),
    .word_addr(word_addr),
    .word_data(word_data),
    .word_taken(word_taken),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .beat_valid(beat_valid),
    .beat_channel(beat_channel),
    .beat_index(beat_index)
  );

  logic        pop;
  logic        head_valid;
  logic [5:0]  head_channel;
  logic [15:0] head_prompt_i;
  logic [15:0] head_prompt_q;
  logic [17:0] head_code_error;
  logic        head_included;

  engine_discriminator u_discriminator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_channel(beat_channel),
    .beat_index(beat_index),
    .beat_data(write_data),
    .included(included_q),
    .pop(pop),
    .head_valid(head_valid),
    .head_channel(head_channel),
    .head_prompt_i(head_prompt_i),
    .head_prompt_q(head_prompt_q),
    .head_code_error(head_code_error),
    .head_included(head_included),
    .dump_done(dump_done),
    .dump_channel(dump_channel)
  );

  // update pipeline, one dump every 4 cycles in stages A, B and C
  //
  //   A0 read previous prompt   A2 write prompt, load cross products
  //   B0 load gain products     B1 read line of sight   B2 residual
  //   B3 add clock sum, load x and y products           C1 add x and y
  //   C1 load z product         C3 add z

  logic        stage_a_clk;
  logic        stage_b_clk;
  logic        a_valid_q;
  logic [5:0]  a_channel_q;
  logic [15:0] a_prompt_i_q;
  logic [15:0] a_prompt_q_q;
  logic [17:0] a_code_error_q;
  logic        a_included_q;
  logic        b_valid_q;
  logic [5:0]  b_channel_q;
  logic [17:0] b_code_error_q;
  logic        b_included_q;
  logic        c_valid_q;
  logic        c_included_q;
  logic        stage_step;

  assign stage_step = phase_q == 2'd3;
  assign pop = stage_step && head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      c_included_q <= 1'b0;
    end else if (stage_step) begin
      a_valid_q <= head_valid;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      c_included_q <= b_included_q;
    end
  end

  clock_gate u_stage_a_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gclk(stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    a_channel_q <= head_channel;
    a_prompt_i_q <= head_prompt_i;
    a_prompt_q_q <= head_prompt_q;
    a_code_error_q <= head_code_error;
    a_included_q <= head_included;
  end

  clock_gate u_stage_b_gate (
    .clk(clk),
    .enable(stage_step && a_valid_q),
    .test_enable(scan_en),
    .gclk(stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    b_channel_q <= a_channel_q;
    b_code_error_q <= a_code_error_q;
    b_included_q <= a_included_q;
  end

  logic prompt_read;
  logic prompt_write;
  logic sight_read;
  logic load_cross;
  logic load_gain;
  logic load_sight;
  logic load_depth;
  logic add_clock;
  logic add_plane;
  logic add_depth;

  assign prompt_read = a_valid_q && phase_q == 2'd0;
  assign prompt_write = a_valid_q && phase_q == 2'd2;
  assign load_cross = prompt_write;
  assign load_gain = b_valid_q && phase_q == 2'd0;
  assign sight_read = b_valid_q && phase_q == 2'd1;
  assign load_sight = b_valid_q && phase_q == 2'd3;
  assign add_clock = load_sight && b_included_q;
  assign load_depth = c_valid_q && phase_q == 2'd1;
  assign add_plane = load_depth && c_included_q;
  assign add_depth = c_valid_q && c_included_q && phase_q == 2'd3;

  // multipliers, shared by the update and the broadcast

  logic [6:0]  broadcast_count_q;
  logic        broadcast_active;
  logic        broadcast_even;
  logic        broadcast_odd;
  logic [23:0] doppler_q;
  logic [23:0] residual_q;
  logic [15:0] depth_q;
  logic [47:0] sum_x_q;
  logic [47:0] sum_y_q;
  logic [47:0] sum_z_q;
  logic [29:0] sum_b_q;
  logic [23:0] vx;
  logic [23:0] vy;
  logic [23:0] vz;
  logic [23:0] vb;

  logic        m0_load;
  logic [15:0] m0_a;
  logic [23:0] m0_b;
  logic [39:0] m0_product;
  logic        m1_load;
  logic [15:0] m1_a;
  logic [23:0] m1_b;
  logic [39:0] m1_product;
  logic [32:0] cross_product;
  logic [17:0] freq_error;

  assign broadcast_even = broadcast_active && !broadcast_count_q[0];
  assign broadcast_odd = broadcast_active && broadcast_count_q[0];

  // cross product of the previous and the new prompt
  assign cross_product = m0_product[32:0] - m1_product[32:0];
  assign freq_error = 18'(cross_product >> 15);

  // M0: prev_i*pq, KC*code_error, ux*residual, uz*residual, ux*vx, uz*vz
  assign m0_load = load_cross || load_gain || load_sight || load_depth || broadcast_active;

  always_comb begin
    if (load_gain) begin
      m0_a = {{8{kc[7]}}, kc};
    end else if (load_depth || broadcast_odd) begin
      m0_a = depth_q;
    end else begin
      m0_a = param_rdata[63:48];
    end
    if (load_cross) begin
      m0_b = {{8{a_prompt_q_q[15]}}, a_prompt_q_q};
    end else if (load_gain) begin
      m0_b = {{6{b_code_error_q[17]}}, b_code_error_q};
    end else if (load_sight || load_depth) begin
      m0_b = residual_q;
    end else if (broadcast_even) begin
      m0_b = vx;
    end else begin
      m0_b = vz;
    end
  end

  // M1: prev_q*pi, KF*freq_error, uy*residual, uy*vy, KCODE*doppler
  assign m1_load = load_cross || load_gain || load_sight || broadcast_active;

  always_comb begin
    if (load_gain) begin
      m1_a = {{8{kf[7]}}, kf};
    end else if (broadcast_odd) begin
      m1_a = kcode;
    end else begin
      m1_a = param_rdata[47:32];
    end
    if (load_cross) begin
      m1_b = {{8{a_prompt_i_q[15]}}, a_prompt_i_q};
    end else if (load_gain) begin
      m1_b = {{6{freq_error[17]}}, freq_error};
    end else if (load_sight) begin
      m1_b = residual_q;
    end else if (broadcast_even) begin
      m1_b = vy;
    end else begin
      m1_b = doppler_q;
    end
  end

  engine_multiplier u_multiplier0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(m0_load),
    .a(m0_a),
    .b(m0_b),
    .product(m0_product)
  );

  engine_multiplier u_multiplier1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(m1_load),
    .a(m1_a),
    .b(m1_b),
    .product(m1_product)
  );

  // residual and uz, held for the sight products
  logic residual_clk;
  logic residual_load;
  logic depth_clk;
  logic depth_load;
  logic [25:0] gain_sum;

  assign gain_sum = m0_product[25:0] + m1_product[25:0];
  assign residual_load = b_valid_q && phase_q == 2'd2;

  clock_gate u_residual_gate (
    .clk(clk),
    .enable(residual_load),
    .test_enable(scan_en),
    .gclk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_q <= saturate({{7{gain_sum[25]}}, gain_sum});
  end

  assign depth_load = load_sight || broadcast_even;

  clock_gate u_depth_gate (
    .clk(clk),
    .enable(depth_load),
    .test_enable(scan_en),
    .gclk(depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth_q <= param_rdata[31:16];
  end

  // epoch sums and corrections

  logic        sum_clear;
  logic        sum_x_clk;
  logic        sum_y_clk;
  logic        sum_z_clk;
  logic        sum_b_clk;

  assign sum_clear = last_issue;

  assign vx = saturate(sum_x_q[47:15]);
  assign vy = saturate(sum_y_q[47:15]);
  assign vz = saturate(sum_z_q[47:15]);
  assign vb = saturate({{3{sum_b_q[29]}}, sum_b_q});

  clock_gate u_sum_x_gate (
    .clk(clk),
    .enable(sum_clear || add_plane),
    .test_enable(scan_en),
    .gclk(sum_x_clk)
  );

  clock_gate u_sum_y_gate (
    .clk(clk),
    .enable(sum_clear || add_plane),
    .test_enable(scan_en),
    .gclk(sum_y_clk)
  );

  clock_gate u_sum_z_gate (
    .clk(clk),
    .enable(sum_clear || add_depth),
    .test_enable(scan_en),
    .gclk(sum_z_clk)
  );

  clock_gate u_sum_b_gate (
    .clk(clk),
    .enable(sum_clear || add_clock),
    .test_enable(scan_en),
    .gclk(sum_b_clk)
  );

  always_ff @(posedge sum_x_clk) begin
    if (sum_clear) begin
      sum_x_q <= '0;
    end else begin
      sum_x_q <= sum_x_q + {{8{m0_product[39]}}, m0_product};
    end
  end

  always_ff @(posedge sum_y_clk) begin
    if (sum_clear) begin
      sum_y_q <= '0;
    end else begin
      sum_y_q <= sum_y_q + {{8{m1_product[39]}}, m1_product};
    end
  end

  always_ff @(posedge sum_z_clk) begin
    if (sum_clear) begin
      sum_z_q <= '0;
    end else begin
      sum_z_q <= sum_z_q + {{8{m0_product[39]}}, m0_product};
    end
  end

  always_ff @(posedge sum_b_clk) begin
    if (sum_clear) begin
      sum_b_q <= '0;
    end else begin
      sum_b_q <= sum_b_q + {{6{residual_q[23]}}, residual_q};
    end
  end

  // results sequence

  result_state_t result_state_q;
  logic [2:0]    result_index_q;
  logic [31:0]   epoch_q;
  logic          complete;
  logic          broadcast_done;
  logic          host_bank_q;
  logic [31:0]   host_epoch_q;
  logic          ev_results_q;
  logic          ev_missed_q;

  assign complete = result_state_q == RESULT_IDLE && in_flight_q && first_seen_q
                    && received_q == expected_q && !head_valid
                    && !a_valid_q && !b_valid_q && !c_valid_q;
  assign broadcast_active = result_state_q == RESULT_BROADCAST && broadcast_count_q <= BROADCAST_END;
  assign broadcast_done = broadcast_count_q > BROADCAST_END && result_index_q == 3'd4;
  assign epoch_end = result_state_q == RESULT_TRAILER && word_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_state_q <= RESULT_IDLE;
      result_index_q <= '0;
      broadcast_count_q <= '0;
    end else begin
      case (result_state_q)
        RESULT_IDLE: begin
          if (complete) begin
            result_state_q <= RESULT_BROADCAST;
            result_index_q <= '0;
            broadcast_count_q <= '0;
          end
        end
        RESULT_BROADCAST: begin
          if (broadcast_count_q <= BROADCAST_END) begin
            broadcast_count_q <= broadcast_count_q + 7'd1;
          end
          if (word_taken && !word_urgent) begin
            result_index_q <= result_index_q + 3'd1;
          end
          if (broadcast_done) begin
            result_state_q <= RESULT_TRAILER;
          end
        end
        default: begin
          if (word_taken) begin
            result_state_q <= RESULT_IDLE;
          end
        end
      endcase
    end
  end

  // epoch number of the epoch in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_q <= '0;
    end else if (epoch_end) begin
      epoch_q <= epoch_q + 32'd1;
    end
  end

  // swap after the trailer, unless frozen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_bank_q <= 1'b1;
      host_epoch_q <= '1;
      ev_results_q <= 1'b0;
      ev_missed_q <= 1'b0;
    end else begin
      ev_results_q <= epoch_end && !freeze;
      ev_missed_q <= epoch_end && freeze;
      if (epoch_end && !freeze) begin
        host_bank_q <= !host_bank_q;
        host_epoch_q <= epoch_q;
      end
    end
  end

  assign host_bank = host_bank_q;
  assign host_epoch = host_epoch_q;
  assign ev_results = ev_results_q;
  assign ev_missed = ev_missed_q;

  // bank words of the engine
  always_comb begin
    word_urgent = last_issue;
    word_valid = 1'b0;
    word_addr = TRAILER_ADDR;
    word_data = {32'd0, epoch_q};
    if (word_urgent) begin
      word_valid = 1'b1;
      word_addr = 8'd0;
    end else if (result_state_q == RESULT_BROADCAST && result_index_q < 3'd4) begin
      word_valid = 1'b1;
      word_addr = RESULT_ADDR + 8'(result_index_q);
      case (result_index_q[1:0])
        2'd0: word_data = {6'd0, blocks_q, dump_mask_q};
        2'd1: word_data = {16'd0, included_q};
        2'd2: word_data = {{8{vx[23]}}, vx, {8{vy[23]}}, vy};
        default: word_data = {{8{vz[23]}}, vz, {8{vb[23]}}, vb};
      endcase
    end else if (result_state_q == RESULT_TRAILER) begin
      word_valid = 1'b1;
    end
  end

  // rate broadcast: channel g reads its line of sight at 2g, its base
  // rates at 2g + 7, and leaves at 2g + 9

  logic        accumulate_clk;
  logic [40:0] accumulate_q;
  logic        doppler_clk;
  logic [23:0] doppler_delay_q;
  logic [32:0] doppler_sum;
  logic        sight_fetch;
  logic        base_fetch;
  logic [5:0]  sight_channel;
  logic [5:0]  base_channel;
  logic [5:0]  rate_word_channel;
  logic        rate_word_valid;
  logic [63:0] included_padded;
  logic [63:0] rate_word;

  clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(broadcast_active),
    .test_enable(scan_en),
    .gclk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (broadcast_even) begin
      accumulate_q <= {m0_product[39], m0_product} + {m1_product[39], m1_product};
    end else begin
      accumulate_q <= accumulate_q + {m0_product[39], m0_product};
    end
  end

  assign doppler_sum = {{7{accumulate_q[40]}}, accumulate_q[40:15]} + {{9{vb[23]}}, vb};

  clock_gate u_doppler_gate (
    .clk(clk),
    .enable(broadcast_even),
    .test_enable(scan_en),
    .gclk(doppler_clk)
  );

  always_ff @(posedge doppler_clk) begin
    doppler_q <= saturate(doppler_sum);
    doppler_delay_q <= doppler_q;
  end

  assign included_padded = {16'd0, included_q};
  assign sight_channel = broadcast_count_q[6:1];
  assign base_channel = broadcast_count_q[6:1] - 6'd3;
  assign rate_word_channel = broadcast_count_q[6:1] - 6'd4;
  assign sight_fetch = broadcast_even && broadcast_count_q <= 7'd94;
  assign base_fetch = broadcast_odd && broadcast_count_q >= 7'd7 && broadcast_count_q <= 7'd101;
  assign rate_word_valid = broadcast_odd && broadcast_count_q >= 7'd9 && included_padded[rate_word_channel];
  assign rate_word = {param_rdata[63:32] + {{8{doppler_delay_q[23]}}, doppler_delay_q},
                      param_rdata[31:0] + {{16{m1_product[39]}}, m1_product[39:24]}};

  engine_rate_bus u_rate_bus (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .broadcast_busy(result_state_q == RESULT_BROADCAST),
    .engine_valid(rate_word_valid),
    .engine_channel(rate_word_channel),
    .engine_data(rate_word),
    .setup_valid(setup_valid),
    .setup_channel(setup_channel),
    .setup_kind(setup_kind),
    .setup_data(setup_data),
    .setup_ready(setup_ready),
    .rate_valid(rate_valid),
    .rate_lane(rate_lane),
    .rate_channel(rate_channel),
    .rate_kind(rate_kind),
    .rate_data(rate_data)
  );

  // host port, served in cycles that the engine leaves free; the register
  // file holds the command, address and data until host_done

  logic        request_valid_q;
  logic        engine_param;
  logic        served;
  logic        host_param;
  logic        host_epoch_read;
  logic        done1_q;
  logic        done1_space_q;
  logic        done1_bank_q;
  logic        done2_q;
  logic        done2_space_q;
  logic        done2_bank_q;

  assign engine_param = prompt_read || prompt_write || sight_read || sight_fetch || base_fetch;
  assign host_param = request_valid_q && !host_space && !engine_param;
  assign host_epoch_read = request_valid_q && host_space && !host_write;
  assign served = host_param || (request_valid_q && host_space);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      done1_q <= 1'b0;
      done1_space_q <= 1'b0;
      done1_bank_q <= 1'b0;
      done2_q <= 1'b0;
      done2_space_q <= 1'b0;
      done2_bank_q <= 1'b0;
    end else begin
      if (host_req) begin
        request_valid_q <= 1'b1;
      end else if (served) begin
        request_valid_q <= 1'b0;
      end
      done1_q <= served;
      done1_space_q <= host_space;
      done1_bank_q <= host_bank_q;
      done2_q <= done1_q;
      done2_space_q <= done1_space_q;
      done2_bank_q <= done1_bank_q;
    end
  end

  assign host_done = done2_q;
  assign host_rdata = !done2_space_q ? param_rdata : (done2_bank_q ? epoch1_rdata : epoch0_rdata);

  // parameter memory port
  always_comb begin
    param_rd = prompt_read || sight_read || sight_fetch || base_fetch
               || (host_param && !host_write);
    param_wr = prompt_write || (host_param && host_write);
    param_wdata = prompt_write ? {a_prompt_i_q, a_prompt_q_q, 32'd0} : host_wdata;
    if (prompt_read || prompt_write) begin
      param_addr = {2'b10, a_channel_q};
    end else if (sight_read) begin
      param_addr = {2'b01, b_channel_q};
    end else if (sight_fetch) begin
      param_addr = {2'b01, sight_channel};
    end else if (base_fetch) begin
      param_addr = {2'b00, base_channel};
    end else begin
      param_addr = host_addr;
    end
  end

  // epoch banks: the engine writes the active bank, the host reads the other
  assign epoch0_wr = write_valid && host_bank_q;
  assign epoch1_wr = write_valid && !host_bank_q;
  assign epoch0_rd = host_epoch_read && !host_bank_q;
  assign epoch1_rd = host_epoch_read && host_bank_q;
  assign epoch0_addr = host_bank_q ? write_addr : host_addr;
  assign epoch1_addr = host_bank_q ? host_addr : write_addr;
  assign epoch0_wdata = write_data;
  assign epoch1_wdata = write_data;

  // ordering checks

  assert property (@(posedge clk) disable iff (!rst_n) !last_issue || !in_flight_q);
  assert property (@(posedge clk) disable iff (!rst_n)
    result_state_q != RESULT_BROADCAST || !(a_valid_q || b_valid_q || c_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) !host_req || !request_valid_q);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(blk_issue && blk_apply) || !(blk_first || blk_last));

endmodule
