// Correlator lane without its memories, code oscillator and rate hold

module unit_108_lane
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        smp_epoch_last,
  input  logic        smp_epoch_first,
  input  logic        smp_apply,
  input  logic [11:0] cfg_enable,

  // outputs of the cut units, the same in both copies
  input  logic                hold_valid,
  input  logic [5:0]          hold_addr,
  input  logic [63:0]         hold_data,
  input  logic [31:0]         code_fraction,
  input  logic [31:0]         code_rate,
  input  logic [29:0]         generator_word,
  input  logic [31:0]         code_phase,
  input  logic [NUM_TAPS-1:0] code_a,
  input  logic [NUM_TAPS-1:0] code_b,
  input  logic [63:0]         state_rdata,
  input  logic [63:0]         acc_rdata,

  // inputs of the cut units
  output logic        hold_take,
  output logic        nco_run,
  output logic        nco_first,
  output logic        rate_shadow_load,
  output logic        generator_shadow_load,
  output logic        slot_start,
  output logic        phase_initial,

  // memory requests, data only where it is written
  output logic        state_rd,
  output logic        state_wr,
  output logic [5:0]  state_addr,
  output logic [63:0] state_written,
  output logic        acc_rd,
  output logic        acc_wr,
  output logic [5:0]  acc_addr,
  output logic [63:0] acc_written,

  output logic        dump_valid,
  output logic [3:0]  dump_channel,
  output logic [1:0]  dump_beat,
  output logic [63:0] dump_data,
  output logic [7:0]  stat_block_cycles,
  output logic        stat_overrun
);

  // synchronize the reset
  logic lane_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n_out(lane_rst_n)
  );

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
    .test_enable(1'b0),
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

  // sequence the channels
  logic        block_load;
  logic [2:0]  nco_pair;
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

  lane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(1'b0),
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
  logic [63:0] state_wdata;
  logic [3:0]  unused_acc_top;
  logic [63:0] acc_wdata;

  assign unused_acc_top = acc_rdata[63:60];

  // run the oscillators
  logic [31:0]         carrier_phase;
  logic [31:0]         carrier_rate;
  logic signed [6:0]   wipe_i_a;
  logic signed [6:0]   wipe_q_a;
  logic signed [6:0]   wipe_i_b;
  logic signed [6:0]   wipe_q_b;

  lane_carrier_nco u_carrier_nco (
    .clk(clk),
    .scan_en(1'b0),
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


  // correlate the taps
  logic [59:0] extra_word;

  lane_correlator u_correlator (
    .clk(clk),
    .scan_en(1'b0),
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
    .scan_en(1'b0),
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
    .scan_en(1'b0),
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

  assign state_written = state_wr ? state_wdata : 64'd0;
  assign acc_written = acc_wr ? acc_wdata : 64'd0;

endmodule
