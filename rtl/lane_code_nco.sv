// Code NCO and C/A generator

module lane_code_nco
  import corr_lane_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // sequencer
  input  logic                run,
  input  logic                first,
  input  logic                rate_shadow_load,
  input  logic                generator_shadow_load,
  input  logic                slot_start,
  input  logic                phase_initial,

  // state memory read data, bits 31..0
  input  logic [31:0]         state_word,

  // write-back and dump
  output logic [31:0]         fraction,
  output logic [31:0]         rate,
  output logic [29:0]         generator_word,
  output logic [31:0]         code_phase,

  // tap chips of the pair
  output logic [NUM_TAPS-1:0] code_a,
  output logic [NUM_TAPS-1:0] code_b
);

  logic [31:0]         rate_shadow_q;
  logic [29:0]         generator_shadow_q;
  logic [31:0]         fraction_q;
  logic [31:0]         rate_q;
  logic [9:0]          chip_q;
  logic [9:0]          g1_q;
  logic [9:0]          g2_q;
  logic [NUM_TAPS-1:0] code_a_q;
  logic [NUM_TAPS-1:0] code_b_q;
  logic [29:0]         generator_hold_q;
  logic [31:0]         code_phase_q;

  // take the next channel state
  logic rate_shadow_clk;
  logic generator_shadow_clk;

  clock_gate u_rate_shadow_gate (
    .clk(clk),
    .enable(rate_shadow_load),
    .test_enable(scan_en),
    .gclk(rate_shadow_clk)
  );

  always_ff @(posedge rate_shadow_clk) begin
    rate_shadow_q <= state_word;
  end

  clock_gate u_generator_shadow_gate (
    .clk(clk),
    .enable(generator_shadow_load),
    .test_enable(scan_en),
    .gclk(generator_shadow_clk)
  );

  always_ff @(posedge generator_shadow_clk) begin
    generator_shadow_q <= state_word[29:0];
  end

  // select the current state
  logic [31:0] fraction_now;
  logic [31:0] rate_now;
  logic [9:0]  chip_now;
  logic [9:0]  g1_now;
  logic [9:0]  g2_now;

  assign fraction_now = first ? state_word : fraction_q;
  assign rate_now = first ? rate_shadow_q : rate_q;
  assign chip_now = first ? generator_shadow_q[29:20] : chip_q;
  assign g2_now = first ? generator_shadow_q[19:10] : g2_q;
  assign g1_now = first ? generator_shadow_q[9:0] : g1_q;

  // Bit 31 of the rate is dropped, so the two samples of a cycle advance
  // by less than one chip together and the generators step at most once.
  logic [32:0] pair_sum;
  logic        half_carry;
  logic        half_top;
  logic [30:0] unused_half_low;
  logic        step;

  assign pair_sum = {1'b0, fraction_now} + {1'b0, rate_now[30:0], 1'b0};
  assign {half_carry, half_top, unused_half_low} = {1'b0, fraction_now} + {2'b0, rate_now[30:0]};
  assign step = pair_sum[32];

  // step the generators
  logic [9:0] chip_step;
  logic [9:0] g1_step;
  logic [9:0] g2_step;

  assign chip_step = (chip_now == 10'd1022) ? 10'd0 : chip_now + 10'd1;
  assign g1_step = {g1_now[8:0], g1_now[2] ^ g1_now[9]};
  assign g2_step = {g2_now[8:0], g2_now[1] ^ g2_now[2] ^ g2_now[5] ^ g2_now[7] ^ g2_now[8] ^ g2_now[9]};

  // pick five chips per sample
  logic [4:0] chips_a;
  logic [4:0] chips_b;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      chips_a[j] = g1_now[9 - j] ^ g2_now[9 - j];
      chips_b[j] = half_carry ? (g1_now[8 - j] ^ g2_now[8 - j]) : chips_a[j];
    end
  end

  // index the tap chips
  function automatic int chip_index(input int tap, input int half);
    chip_index = (half + PROMPT_TAP - tap + 4) / 2;
  endfunction

  logic [NUM_TAPS-1:0] code_a_next;
  logic [NUM_TAPS-1:0] code_b_next;

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      code_a_next[t] = fraction_now[31] ? chips_a[chip_index(t, 1)] : chips_a[chip_index(t, 0)];
      code_b_next[t] = half_top ? chips_b[chip_index(t, 1)] : chips_b[chip_index(t, 0)];
    end
  end

  // advance the code
  logic nco_clk;

  clock_gate u_nco_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    fraction_q <= pair_sum[31:0];
    rate_q <= rate_now;
    chip_q <= step ? chip_step : chip_now;
    g1_q <= step ? g1_step : g1_now;
    g2_q <= step ? g2_step : g2_now;
    code_a_q <= code_a_next;
    code_b_q <= code_b_next;
  end

  // Both registers load in the first cycle of a slot, while the loop still
  // holds the final state of the channel before.
  logic slot_clk;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_start),
    .test_enable(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    generator_hold_q <= {chip_q, g2_q, g1_q};
    code_phase_q <= phase_initial ? {generator_shadow_q[29:20], state_word[31:10]} : {chip_q, fraction_q[31:10]};
  end

  assign fraction = fraction_q;
  assign rate = rate_q;
  assign generator_word = generator_hold_q;
  assign code_phase = code_phase_q;
  assign code_a = code_a_q;
  assign code_b = code_b_q;

endmodule
