// Dump register stage between lanes and engine

module dump_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [15:0]  lane_channel,
  input  logic [7:0]   lane_beat,
  input  logic [255:0] lane_data,
  output logic [3:0]   dump_valid,
  output logic [15:0]  dump_channel,
  output logic [7:0]   dump_beat,
  output logic [255:0] dump_data
);

  logic [3:0]   valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  // one gated group per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        lane_clk;
    logic [3:0]  channel_q;
    logic [1:0]  beat_q;
    logic [63:0] data_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(lane_valid[k]),
      .test_enable(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      channel_q <= lane_channel[4*k+3:4*k];
      beat_q <= lane_beat[2*k+1:2*k];
      data_q <= lane_data[64*k+63:64*k];
    end

    assign dump_channel[4*k+3:4*k] = channel_q;
    assign dump_beat[2*k+1:2*k] = beat_q;
    assign dump_data[64*k+63:64*k] = data_q;
  end

  assign dump_valid = valid_q;

endmodule
