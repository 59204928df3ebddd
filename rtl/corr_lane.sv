// Correlator lane

module corr_lane
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,

  // sample blocks
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        smp_epoch_last,
  input  logic        smp_epoch_first,
  input  logic        smp_apply,

  // rate bus
  input  logic        rate_valid,
  input  logic [1:0]  rate_lane,
  input  logic [3:0]  rate_channel,
  input  logic [1:0]  rate_kind,
  input  logic [63:0] rate_data,

  input  logic [11:0] cfg_enable,

  // memory BIST
  input  logic        bist_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,

  // dumps
  output logic        dump_valid,
  output logic [3:0]  dump_channel,
  output logic [1:0]  dump_beat,
  output logic [63:0] dump_data,

  // status
  output logic [1:0]  bist_fail,
  output logic [7:0]  stat_block_cycles,
  output logic        stat_overrun,
  output logic        scan_out
);

  // synchronize the reset
  logic lane_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n_out(lane_rst_n)
  );

  // The scan chain is stitched after placement, so the ports stay open.
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // register the lane number
  logic [1:0] lane_id_q;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      lane_id_q <= 2'd0;
    end else begin
      lane_id_q <= lane_id;
    end
  end

  // The block edge registers also hold the block until it starts.
  logic        smp_valid_q;
  logic [63:0] smp_data_q;
  logic        smp_first_q;
  logic        smp_last_q;
  logic        smp_apply_q;
  logic [11:0] cfg_enable_q;
  logic        smp_clk;

  clock_gate u_smp_gate (
    .clk(clk),
    .enable(smp_valid),
    .test_enable(scan_en),
    .gclk(smp_clk)
  );

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge smp_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      smp_first_q <= 1'b0;
      smp_last_q <= 1'b0;
      smp_apply_q <= 1'b0;
      cfg_enable_q <= 12'd0;
    end else begin
      smp_first_q <= smp_epoch_first;
      smp_last_q <= smp_epoch_last;
      smp_apply_q <= smp_apply;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge smp_clk) begin
    smp_data_q <= smp_data;
  end

  // register the rate bus
  logic        rate_valid_q;
  logic [1:0]  rate_lane_q;
  logic [3:0]  rate_channel_q;
  logic [1:0]  rate_kind_q;
  logic [63:0] rate_data_q;
  logic        rate_clk;

  clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_valid),
    .test_enable(scan_en),
    .gclk(rate_clk)
  );

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      rate_valid_q <= 1'b0;
    end else begin
      rate_valid_q <= rate_valid;
    end
  end

  always_ff @(posedge rate_clk) begin
    rate_lane_q <= rate_lane;
    rate_channel_q <= rate_channel;
    rate_kind_q <= rate_kind;
    rate_data_q <= rate_data;
  end

  // hold the rate word
  logic        hold_valid;
  logic [5:0]  hold_addr;
  logic [63:0] hold_data;
  logic        hold_take;

  lane_rate_hold u_rate_hold (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .lane_id(lane_id_q),
    .rate_valid(rate_valid_q),
    .rate_lane(rate_lane_q),
    .rate_channel(rate_channel_q),
    .rate_kind(rate_kind_q),
    .rate_data(rate_data_q),
    .take(hold_take),
    .hold_valid(hold_valid),
    .hold_addr(hold_addr),
    .hold_data(hold_data)
  );

  // sequence the channels
  logic        block_load;
  logic        nco_run;
  logic        nco_first;
  logic [2:0]  nco_pair;
  logic        rate_shadow_load;
  logic        generator_shadow_load;
  logic        slot_start;
  logic        phase_initial;
  logic        window;
  logic        window_first;
  logic        window_bank;
  logic        arrive;
  logic [1:0]  arrive_word;
  logic        arrive_extra;
  logic        arrive_bank;
  logic        arrive_clear;
  logic        acc_wdata_load;
  logic [1:0]  acc_wdata_word;
  logic        acc_wdata_bank;
  logic        extra_bank;
  logic [2:0]  state_source;
  logic        stream_valid;
  logic [2:0]  stream_index;
  logic        stream_even;
  logic [3:0]  stream_channel;
  logic        state_rd;
  logic        state_wr;
  logic [5:0]  state_addr;
  logic        acc_rd;
  logic        acc_wr;
  logic [5:0]  acc_addr;

  lane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .lane_id(lane_id_q),
    .smp_valid(smp_valid_q),
    .smp_epoch_first(smp_first_q),
    .smp_epoch_last(smp_last_q),
    .smp_apply(smp_apply_q),
    .cfg_enable(cfg_enable_q),
    .hold_valid(hold_valid),
    .hold_addr(hold_addr),
    .hold_take(hold_take),
    .block_load(block_load),
    .nco_run(nco_run),
    .nco_first(nco_first),
    .nco_pair(nco_pair),
    .rate_shadow_load(rate_shadow_load),
    .generator_shadow_load(generator_shadow_load),
    .slot_start(slot_start),
    .phase_initial(phase_initial),
    .window(window),
    .window_first(window_first),
    .window_bank(window_bank),
    .arrive(arrive),
    .arrive_word(arrive_word),
    .arrive_extra(arrive_extra),
    .arrive_bank(arrive_bank),
    .arrive_clear(arrive_clear),
    .acc_wdata_load(acc_wdata_load),
    .acc_wdata_word(acc_wdata_word),
    .acc_wdata_bank(acc_wdata_bank),
    .extra_bank(extra_bank),
    .state_source(state_source),
    .stream_valid(stream_valid),
    .stream_index(stream_index),
    .stream_even(stream_even),
    .stream_channel(stream_channel),
    .state_rd(state_rd),
    .state_wr(state_wr),
    .state_addr(state_addr),
    .acc_rd(acc_rd),
    .acc_wr(acc_wr),
    .acc_addr(acc_addr),
    .stat_block_cycles(stat_block_cycles),
    .stat_overrun(stat_overrun)
  );

  // connect the memories
  logic [63:0] state_rdata;
  logic [63:0] state_wdata;
  logic [63:0] acc_rdata;
  logic [3:0]  unused_acc_top;
  logic [63:0] acc_wdata;
  logic        ram_bist_en;
  logic        ram_bist_rd;
  logic        ram_bist_wr;
  logic [5:0]  ram_bist_addr;
  logic [63:0] ram_bist_wdata;
  logic [63:0] state_bist_rdata;
  logic [63:0] acc_bist_rdata;

  // Functional requests are dropped while BIST owns the memories, since
  // a block or a held word may still be in flight when it starts.
  sram_64x64 u_state_ram (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .rd_req(state_rd & ~ram_bist_en),
    .wr_req(state_wr & ~ram_bist_en),
    .addr(state_addr),
    .wdata(state_wdata),
    .rdata(state_rdata),
    .bist_en(ram_bist_en),
    .bist_rd(ram_bist_rd),
    .bist_wr(ram_bist_wr),
    .bist_addr(ram_bist_addr),
    .bist_wdata(ram_bist_wdata),
    .bist_rdata(state_bist_rdata)
  );

  sram_64x64 u_acc_ram (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .rd_req(acc_rd & ~ram_bist_en),
    .wr_req(acc_wr & ~ram_bist_en),
    .addr(acc_addr),
    .wdata(acc_wdata),
    .rdata(acc_rdata),
    .bist_en(ram_bist_en),
    .bist_rd(ram_bist_rd),
    .bist_wr(ram_bist_wr),
    .bist_addr(ram_bist_addr),
    .bist_wdata(ram_bist_wdata),
    .bist_rdata(acc_bist_rdata)
  );

  assign unused_acc_top = acc_rdata[63:60];

  // run the oscillators
  logic [31:0]         carrier_phase;
  logic [31:0]         carrier_rate;
  logic signed [6:0]   wipe_i_a;
  logic signed [6:0]   wipe_q_a;
  logic signed [6:0]   wipe_i_b;
  logic signed [6:0]   wipe_q_b;
  logic [31:0]         code_fraction;
  logic [31:0]         code_rate;
  logic [29:0]         generator_word;
  logic [31:0]         code_phase;
  logic [NUM_TAPS-1:0] code_a;
  logic [NUM_TAPS-1:0] code_b;

  lane_carrier_nco u_carrier_nco (
    .clk(clk),
    .scan_en(scan_en),
    .block_load(block_load),
    .block_data(smp_data_q),
    .run(nco_run),
    .first(nco_first),
    .pair(nco_pair),
    .rate_shadow_load(rate_shadow_load),
    .state_word(state_rdata[63:32]),
    .phase(carrier_phase),
    .rate(carrier_rate),
    .wipe_i_a(wipe_i_a),
    .wipe_q_a(wipe_q_a),
    .wipe_i_b(wipe_i_b),
    .wipe_q_b(wipe_q_b)
  );

  lane_code_nco u_code_nco (
    .clk(clk),
    .scan_en(scan_en),
    .run(nco_run),
    .first(nco_first),
    .rate_shadow_load(rate_shadow_load),
    .generator_shadow_load(generator_shadow_load),
    .slot_start(slot_start),
    .phase_initial(phase_initial),
    .state_word(state_rdata[31:0]),
    .fraction(code_fraction),
    .rate(code_rate),
    .generator_word(generator_word),
    .code_phase(code_phase),
    .code_a(code_a),
    .code_b(code_b)
  );

  // correlate the taps
  logic [59:0] extra_word;

  lane_correlator u_correlator (
    .clk(clk),
    .scan_en(scan_en),
    .wipe_i_a(wipe_i_a),
    .wipe_q_a(wipe_q_a),
    .wipe_i_b(wipe_i_b),
    .wipe_q_b(wipe_q_b),
    .code_a(code_a),
    .code_b(code_b),
    .window(window),
    .window_first(window_first),
    .window_bank(window_bank),
    .arrive(arrive),
    .arrive_word(arrive_word),
    .arrive_extra(arrive_extra),
    .arrive_bank(arrive_bank),
    .arrive_clear(arrive_clear),
    .acc_wdata_load(acc_wdata_load),
    .acc_wdata_word(acc_wdata_word),
    .acc_wdata_bank(acc_wdata_bank),
    .extra_bank(extra_bank),
    .acc_rdata(acc_rdata[59:0]),
    .state_rdata(state_rdata[59:0]),
    .acc_wdata(acc_wdata),
    .extra_word(extra_word)
  );

  // prepare the state write data
  lane_state_port u_state_port (
    .clk(clk),
    .scan_en(scan_en),
    .source(state_source),
    .carrier_phase(carrier_phase),
    .code_fraction(code_fraction),
    .generator_word(generator_word),
    .extra_word(extra_word),
    .carrier_rate(carrier_rate),
    .code_rate(code_rate),
    .hold_data(hold_data),
    .wdata(state_wdata)
  );

  // format the dumps
  lane_dump u_dump (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .stream_valid(stream_valid),
    .stream_index(stream_index),
    .stream_even(stream_even),
    .stream_channel(stream_channel),
    .acc_rdata(acc_rdata[59:0]),
    .state_rdata(state_rdata[59:0]),
    .acc_wdata(acc_wdata[59:0]),
    .extra_word(extra_word),
    .code_phase(code_phase),
    .dump_valid(dump_valid),
    .dump_channel(dump_channel),
    .dump_beat(dump_beat),
    .dump_data(dump_data)
  );

  // attach the BIST collar
  lane_bist_collar u_bist_collar (
    .clk(clk),
    .rst_n(lane_rst_n),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .ram_bist_en(ram_bist_en),
    .ram_bist_rd(ram_bist_rd),
    .ram_bist_wr(ram_bist_wr),
    .ram_bist_addr(ram_bist_addr),
    .ram_bist_wdata(ram_bist_wdata),
    .state_bist_rdata(state_bist_rdata),
    .acc_bist_rdata(acc_bist_rdata),
    .bist_fail(bist_fail)
  );

endmodule
