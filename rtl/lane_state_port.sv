// State memory write data

module lane_state_port
  import corr_lane_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  source,

  // write-back of the channel before
  input  logic [31:0] carrier_phase,
  input  logic [31:0] code_fraction,
  input  logic [29:0] generator_word,
  input  logic [59:0] extra_word,

  // rates copied at the apply block
  input  logic [31:0] carrier_rate,
  input  logic [31:0] code_rate,

  // held rate or set-up word
  input  logic [63:0] hold_data,

  output logic [63:0] wdata
);

  logic [63:0] word;

  // select the write data
  always_comb begin
    case (source)
      STATE_SOURCE_PHASE: word = {carrier_phase, code_fraction};
      STATE_SOURCE_GENERATOR: word = {34'd0, generator_word};
      STATE_SOURCE_EXTRA: word = {4'd0, extra_word};
      STATE_SOURCE_RATES: word = {carrier_rate, code_rate};
      default: word = hold_data;
    endcase
  end

  // register it for the write cycle
  logic        wdata_clk;
  logic [63:0] wdata_q;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(source != STATE_SOURCE_NONE),
    .test_enable(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= word;
  end

  assign wdata = wdata_q;

endmodule
