// Lane sequencer as the lane reads it

module unit_108 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_id,
  input  logic        smp_valid,
  input  logic        smp_epoch_first,
  input  logic        smp_epoch_last,
  input  logic        smp_apply,
  input  logic [11:0] cfg_enable,
  input  logic        hold_valid,
  input  logic [5:0]  hold_addr,
  output logic        hold_take,
  output logic        block_load,
  output logic        nco_run,
  output logic        nco_first,
  output logic [2:0]  nco_pair_read,
  output logic        rate_shadow_load,
  output logic        generator_shadow_load,
  output logic        slot_start,
  output logic        phase_initial,
  output logic        window,
  output logic        window_bank_read,
  output logic        arrive,
  output logic [1:0]  arrive_word_read,
  output logic        arrive_extra,
  output logic        arrive_bank_read,
  output logic        arrive_clear_read,
  output logic        acc_wdata_load,
  output logic [1:0]  acc_wdata_word,
  output logic        acc_wdata_bank_read,
  output logic [2:0]  state_source,
  output logic        stream_valid,
  output logic [2:0]  stream_index_read,
  output logic        stream_even,
  output logic [3:0]  stream_channel_read,
  output logic        state_rd,
  output logic        state_wr,
  output logic [5:0]  state_addr,
  output logic        acc_rd,
  output logic        acc_wr,
  output logic [5:0]  acc_addr,
  output logic [7:0]  stat_block_cycles,
  output logic        stat_overrun
);

  logic [2:0] nco_pair;
  logic       window_first;
  logic       window_bank;
  logic [1:0] arrive_word;
  logic       arrive_bank;
  logic       arrive_clear;
  logic       acc_wdata_bank;
  logic       extra_bank;
  logic [2:0] stream_index;
  logic [3:0] stream_channel;

  lane_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_id(lane_id),
    .smp_valid(smp_valid),
    .smp_epoch_first(smp_epoch_first),
    .smp_epoch_last(smp_epoch_last),
    .smp_apply(smp_apply),
    .cfg_enable(cfg_enable),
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

  // Compare each control only in the cycles in which the lane reads it.
  // The carrier oscillator registers the wiped pair under nco_run. The
  // correlator's bank registers load under window or an arrival, and word 0
  // reaches the write data, which loads under acc_wdata_load, through the
  // summing bank. The dump formatter loads under stream_valid. At 3 taps
  // window_first and extra_bank reach no register.
`ifdef WHOLE_PORT
  assign nco_pair_read = nco_pair;
  assign window_bank_read = window_bank;
  assign arrive_word_read = arrive_word;
  assign arrive_bank_read = arrive_bank;
  assign arrive_clear_read = arrive_clear;
  assign acc_wdata_bank_read = acc_wdata_bank;
  assign stream_index_read = stream_index;
  assign stream_channel_read = stream_channel;
`else
  assign nco_pair_read = nco_run ? nco_pair : 3'd0;
  assign window_bank_read = (window || acc_wdata_load) ? window_bank : 1'b0;
  assign arrive_word_read = arrive ? arrive_word : 2'd0;
  assign arrive_bank_read = arrive ? arrive_bank : 1'b0;
  assign arrive_clear_read = arrive ? arrive_clear : 1'b0;
  assign acc_wdata_bank_read = acc_wdata_load ? acc_wdata_bank : 1'b0;
  assign stream_index_read = stream_valid ? stream_index : 3'd0;
  assign stream_channel_read = stream_valid ? stream_channel : 4'd0;
`endif

  logic unused_controls;

  assign unused_controls = window_first ^ extra_bank;

endmodule
