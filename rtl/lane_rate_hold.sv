// Rate word holding register

module lane_rate_hold
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,

  // rate bus edge registers
  input  logic        rate_valid,
  input  logic [1:0]  rate_lane,
  input  logic [3:0]  rate_channel,
  input  logic [1:0]  rate_kind,
  input  logic [63:0] rate_data,

  // state memory write
  input  logic        take,
  output logic        hold_valid,
  output logic [5:0]  hold_addr,
  output logic [63:0] hold_data
);

  logic        valid_q;
  logic        second_q;
  logic [1:0]  kind_q;
  logic [3:0]  channel_q;
  logic [63:0] data_q;
  logic        load;
  logic        split;
  logic        release_word;
  logic [1:0]  word;

  // A set-up rate word is written twice, to the current and the pending
  // rates, so it stays for a second free cycle.
  assign load = rate_valid & (rate_lane == lane_id);
  assign split = (kind_q == KIND_RATES) & ~second_q;
  assign release_word = take & ~split;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        second_q <= 1'b0;
      end else if (release_word) begin
        valid_q <= 1'b0;
      end else if (take) begin
        second_q <= 1'b1;
      end
    end
  end

  // hold the word
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    kind_q <= rate_kind;
    channel_q <= rate_channel;
    data_q <= rate_data;
  end

  always_comb begin
    case (kind_q)
      KIND_PHASE: word = WORD_PHASE;
      KIND_GENERATOR: word = WORD_GENERATOR;
      KIND_RATES: word = second_q ? WORD_PENDING : WORD_RATES;
      KIND_PENDING: word = WORD_PENDING;
    endcase
  end

  assign hold_valid = valid_q;
  assign hold_addr = {channel_q, word};
  assign hold_data = data_q;

  // check for overflow
  assert property (@(posedge clk) disable iff (!rst_n) !(load && valid_q && !release_word));
  assert property (@(posedge clk) disable iff (!rst_n) !(load && rate_channel > 4'd11));

endmodule
