// Epoch bank writer with its input rule

module unit_12
  import corr_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_dump_valid,
  input  logic [15:0]  lane_dump_channel,
  input  logic [7:0]   lane_dump_beat,
  input  logic [255:0] lane_dump_data,
  input  logic         word_valid,
  input  logic         word_urgent,
  input  logic [7:0]   word_addr,
  input  logic [63:0]  word_data,
  output logic         word_taken,
  output logic         write_valid,
  output logic [7:0]   write_addr,
  output logic [63:0]  write_data,
  output logic         beat_valid,
  output logic [5:0]   beat_channel,
  output logic [1:0]   beat_index
);

  engine_dump_writer u_dump_writer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lane_dump_valid(lane_dump_valid),
    .lane_dump_channel(lane_dump_channel),
    .lane_dump_beat(lane_dump_beat),
    .lane_dump_data(lane_dump_data),
    .word_valid(word_valid),
    .word_urgent(word_urgent),
    .word_addr(word_addr),
    .word_data(word_data),
    .word_taken(word_taken),
    .write_valid(write_valid),
    .write_addr(write_addr),
    .write_data(write_data),
    .beat_valid(beat_valid),
    .beat_channel(beat_channel),
    .beat_index(beat_index)
  );

  // The engine raises word_urgent only with the issue of an epoch's last
  // block, and no dump beat reaches it in that cycle.
`ifndef FREE_INPUTS
  always @* assume (!(word_urgent && (lane_dump_valid != 4'd0)));
`endif

endmodule
