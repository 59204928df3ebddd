// Dump beat formatter

module lane_dump
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // word stream from the sequencer
  input  logic        stream_valid,
  input  logic [2:0]  stream_index,
  input  logic        stream_even,
  input  logic [3:0]  stream_channel,

  // sums read before the block or written after it
  input  logic [59:0] acc_rdata,
  input  logic [59:0] state_rdata,
  input  logic [59:0] acc_wdata,
  input  logic [59:0] extra_word,
  input  logic [31:0] code_phase,

  // dump port
  output logic        dump_valid,
  output logic [3:0]  dump_channel,
  output logic [1:0]  dump_beat,
  output logic [63:0] dump_data
);

  localparam int FIELDS = 2 * NUM_TAPS;

  function automatic logic [SUM_BITS-1:0] saturate(input logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1:SUM_BITS-1] == '0 || value[ACC_BITS-1:SUM_BITS-1] == '1) begin
      saturate = value[SUM_BITS-1:0];
    end else begin
      saturate = value[ACC_BITS-1] ? 16'h8000 : 16'h7FFF;
    end
  endfunction

  // saturate the stream word
  logic [59:0] current;
  logic [15:0] field_now [3];
  logic [15:0] field_before_q [3];

  always_comb begin
    if (stream_index == 3'd4) begin
      current = stream_even ? extra_word : state_rdata;
    end else begin
      current = stream_even ? acc_wdata : acc_rdata;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_saturate
    assign field_now[j] = saturate(current[20 * j +: 20]);
  end

  logic before_clk;

  clock_gate u_before_gate (
    .clk(clk),
    .enable(stream_valid),
    .test_enable(scan_en),
    .gclk(before_clk)
  );

  always_ff @(posedge before_clk) begin
    field_before_q <= field_now;
  end

  // Beat b leaves with word b + 1 of the stream, so its fields come from
  // that word and from word b before it.
  logic [63:0] beat [BEATS];

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    for (genvar k = 0; k < 4; k++) begin : g_field
      localparam int F = 4 * b + k;
      if (b == BEATS - 1 && k >= 2) begin : g_phase
        assign beat[b][16 * k +: 16] = code_phase[16 * (k - 2) +: 16];
      end else if (F >= FIELDS) begin : g_zero
        assign beat[b][16 * k +: 16] = '0;
      end else if (F / 3 == b + 1) begin : g_now
        assign beat[b][16 * k +: 16] = field_now[F % 3];
      end else begin : g_before
        assign beat[b][16 * k +: 16] = field_before_q[F % 3];
      end
    end
  end

  logic        emit;
  logic [1:0]  beat_number;
  logic [63:0] beat_data;

  assign emit = stream_valid & (stream_index != 3'd0);
  assign beat_number = 2'(stream_index - 3'd1);

  always_comb begin
    beat_data = beat[0];
    for (int b = 1; b < BEATS; b++) begin
      if (beat_number == 2'(b)) begin
        beat_data = beat[b];
      end
    end
  end

  // register the dump port
  logic        dump_valid_q;
  logic [3:0]  dump_channel_q;
  logic [1:0]  dump_beat_q;
  logic [63:0] dump_data_q;
  logic        port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
    end else begin
      dump_valid_q <= emit;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_channel_q <= 4'd0;
      dump_beat_q <= 2'd0;
      dump_data_q <= 64'd0;
    end else begin
      dump_channel_q <= stream_channel;
      dump_beat_q <= beat_number;
      dump_data_q <= beat_data;
    end
  end

  assign dump_valid = dump_valid_q;
  assign dump_channel = dump_channel_q;
  assign dump_beat = dump_beat_q;
  assign dump_data = dump_data_q;

endmodule
