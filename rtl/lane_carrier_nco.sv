// Carrier NCO and wipe-off

module lane_carrier_nco (
  input  logic              clk,
  input  logic              scan_en,

  // block samples
  input  logic              block_load,
  input  logic [63:0]       block_data,

  // sequencer
  input  logic              run,
  input  logic              first,
  input  logic [2:0]        pair,
  input  logic              rate_shadow_load,

  // state memory read data, bits 63..32
  input  logic [31:0]       state_word,

  // write-back
  output logic [31:0]       phase,
  output logic [31:0]       rate,

  // wiped samples of the pair
  output logic signed [6:0] wipe_i_a,
  output logic signed [6:0] wipe_q_a,
  output logic signed [6:0] wipe_i_b,
  output logic signed [6:0] wipe_q_b
);

  logic [63:0] block_q;
  logic [31:0] shadow_q;
  logic [31:0] phase_q;
  logic [31:0] rate_q;

  // hold the block samples
  logic block_clk;

  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_load),
    .test_enable(scan_en),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= block_data;
  end

  // take the next rate
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(rate_shadow_load),
    .test_enable(scan_en),
    .gclk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_q <= state_word;
  end

  // The first cycle of a slot takes the phase straight from the read data,
  // so the channel switch needs no extra cycle after the last state read.
  logic [31:0] phase_now;
  logic [31:0] rate_now;
  logic [3:0]  index_second;
  logic [27:0] unused_second_low;

  assign phase_now = first ? state_word : phase_q;
  assign rate_now = first ? shadow_q : rate_q;
  assign {index_second, unused_second_low} = phase_now + rate_now;

  // look up sine and cosine
  function automatic logic signed [6:0] cosine(input logic [3:0] index);
    case (index)
      4'd0: cosine = 7'sd6;
      4'd1: cosine = 7'sd5;
      4'd2: cosine = 7'sd3;
      4'd3: cosine = 7'sd1;
      4'd4: cosine = -7'sd1;
      4'd5: cosine = -7'sd3;
      4'd6: cosine = -7'sd5;
      4'd7: cosine = -7'sd6;
      4'd8: cosine = -7'sd6;
      4'd9: cosine = -7'sd5;
      4'd10: cosine = -7'sd3;
      4'd11: cosine = -7'sd1;
      4'd12: cosine = 7'sd1;
      4'd13: cosine = 7'sd3;
      4'd14: cosine = 7'sd5;
      default: cosine = 7'sd6;
    endcase
  endfunction

  function automatic logic signed [6:0] sine(input logic [3:0] index);
    sine = cosine(index - 4'd4);
  endfunction

  // decode a sample
  function automatic logic signed [6:0] level(input logic [1:0] sample);
    case (sample)
      2'b00: level = 7'sd1;
      2'b01: level = 7'sd3;
      2'b10: level = -7'sd1;
      default: level = -7'sd3;
    endcase
  endfunction

  // The table reads the phase of the same cycle, so the sums start one
  // cycle after the oscillator.
  logic signed [6:0] cos_a;
  logic signed [6:0] sin_a;
  logic signed [6:0] cos_b;
  logic signed [6:0] sin_b;
  logic signed [6:0] in_a;
  logic signed [6:0] quad_a;
  logic signed [6:0] in_b;
  logic signed [6:0] quad_b;
  logic [3:0]        sample_a;
  logic [3:0]        sample_b;

  assign sample_a = block_q[{pair, 3'd0} +: 4];
  assign sample_b = block_q[{pair, 3'd4} +: 4];

  assign cos_a = cosine(phase_now[31:28]);
  assign sin_a = sine(phase_now[31:28]);
  assign cos_b = cosine(index_second);
  assign sin_b = sine(index_second);
  assign in_a = level(sample_a[3:2]);
  assign quad_a = level(sample_a[1:0]);
  assign in_b = level(sample_b[3:2]);
  assign quad_b = level(sample_b[1:0]);

  // advance the phase and register the wiped samples
  logic nco_clk;

  clock_gate u_nco_gate (
    .clk(clk),
    .enable(run),
    .test_enable(scan_en),
    .gclk(nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    phase_q <= phase_now + {rate_now[30:0], 1'b0};
    rate_q <= rate_now;
    wipe_i_a <= in_a * cos_a + quad_a * sin_a;
    wipe_q_a <= quad_a * cos_a - in_a * sin_a;
    wipe_i_b <= in_b * cos_b + quad_b * sin_b;
    wipe_q_b <= quad_b * cos_b - in_b * sin_b;
  end

  assign phase = phase_q;
  assign rate = rate_q;

endmodule
