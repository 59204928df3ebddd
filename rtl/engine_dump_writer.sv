// Epoch bank writer with dump skid

module engine_dump_writer
  import corr_lane_pkg::*;
(
  input  logic         clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,

  // dump beats from the lanes
  input  logic [3:0]   lane_dump_valid,
  input  logic [15:0]  lane_dump_channel,
  input  logic [7:0]   lane_dump_beat,
  input  logic [255:0] lane_dump_data,

  // engine words
  input  logic         word_valid,
  input  logic         word_urgent,
  input  logic [7:0]   word_addr,
  input  logic [63:0]  word_data,
  output logic         word_taken,

  // write port of the active bank
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_data,

  // dump beat on the write port
  output logic         beat_valid,
  output logic [5:0]   beat_channel,
  output logic [1:0]   beat_index
);

  logic        in_valid;
  logic [5:0]  in_channel;
  logic [1:0]  in_beat;
  logic [63:0] in_data;

  logic        skid_clk;
  logic        skid_load;
  logic        skid_valid_q;
  logic [5:0]  skid_channel_q;
  logic [1:0]  skid_beat_q;
  logic [63:0] skid_data_q;

  logic [63:0] beat_data;
  logic [7:0]  beat_addr;

  // merge the lanes, at most one beat a cycle
  always_comb begin
    in_channel = '0;
    in_beat = '0;
    in_data = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_dump_valid[k]) begin
        in_channel = in_channel | {lane_dump_channel[4*k +: 4], 2'(k)};
        in_beat = in_beat | lane_dump_beat[2*k +: 2];
        in_data = in_data | lane_dump_data[64*k +: 64];
      end
    end
  end

  assign in_valid = |lane_dump_valid;

  // arbitrate the port: skid, then word 0, then a new beat, then results
  always_comb begin
    beat_valid = 1'b0;
    beat_channel = in_channel;
    beat_index = in_beat;
    beat_data = in_data;
    word_taken = 1'b0;
    skid_load = 1'b0;
    if (skid_valid_q) begin
      beat_valid = 1'b1;
      beat_channel = skid_channel_q;
      beat_index = skid_beat_q;
      beat_data = skid_data_q;
      skid_load = in_valid;
    end else if (word_valid && word_urgent) begin
      word_taken = 1'b1;
      skid_load = in_valid;
    end else if (in_valid) begin
      beat_valid = 1'b1;
    end else if (word_valid) begin
      word_taken = 1'b1;
    end
  end

  // place beat b of channel g at 1 + g*BEATS + b
  assign beat_addr = 8'd1 + 8'(beat_channel) * 8'(BEATS) + 8'(beat_index);

  assign write_valid = beat_valid | word_taken;
  assign write_addr = beat_valid ? beat_addr : word_addr;
  assign write_data = beat_valid ? beat_data : word_data;

  // skid register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_load;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_channel_q <= in_channel;
    skid_beat_q <= in_beat;
    skid_data_q <= in_data;
  end

  // The lanes' start offsets keep their beats apart, so the skid only
  // absorbs a beat that meets word 0 and is written in the next cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    (lane_dump_valid & (lane_dump_valid - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(skid_valid_q && word_valid && word_urgent));

endmodule
