// Rate bus driver with set-up merge

module engine_rate_bus
  import corr_lane_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // engine rate words
  input  logic        broadcast_busy,
  input  logic        engine_valid,
  input  logic [5:0]  engine_channel,
  input  logic [63:0] engine_data,

  // host set-up words
  input  logic        setup_valid,
  input  logic [5:0]  setup_channel,
  input  logic [1:0]  setup_kind,
  input  logic [63:0] setup_data,
  output logic        setup_ready,

  // rate bus to the lanes
  output logic        rate_valid,
  output logic [1:0]  rate_lane,
  output logic [3:0]  rate_channel,
  output logic [1:0]  rate_kind,
  output logic [63:0] rate_data
);

  // a lane takes its next word no sooner than 17 cycles after the last
  localparam logic [4:0] QUIET_CYCLES = 5'd16;

  logic        word_clk;
  logic        word_load;
  logic [5:0]  word_channel;
  logic        valid_q;
  logic [1:0]  lane_q;
  logic [3:0]  channel_q;
  logic [1:0]  kind_q;
  logic [63:0] data_q;
  logic [4:0]  quiet_q [4];

  assign setup_ready = setup_valid && !broadcast_busy && !engine_valid
                       && quiet_q[setup_channel[1:0]] == 5'd0;

  assign word_load = engine_valid || setup_ready;
  assign word_channel = engine_valid ? engine_channel : setup_channel;

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= word_load;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    lane_q <= word_channel[1:0];
    channel_q <= word_channel[5:2];
    kind_q <= engine_valid ? KIND_PENDING : setup_kind;
    data_q <= engine_valid ? engine_data : setup_data;
  end

  // count the quiet time of each lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quiet_q[k] <= '0;
      end else if (word_load && word_channel[1:0] == 2'(k)) begin
        quiet_q[k] <= QUIET_CYCLES;
      end else if (quiet_q[k] != 5'd0) begin
        quiet_q[k] <= quiet_q[k] - 5'd1;
      end
    end
  end

  assign rate_valid = valid_q;
  assign rate_lane = lane_q;
  assign rate_channel = channel_q;
  assign rate_kind = kind_q;
  assign rate_data = data_q;

  assert property (@(posedge clk) disable iff (!rst_n) !engine_valid || broadcast_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !setup_valid || setup_kind != KIND_PENDING);

endmodule
