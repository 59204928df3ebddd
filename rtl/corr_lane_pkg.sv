// Correlator lane constants

package corr_lane_pkg;

  // sizing
  localparam int NUM_TAPS = 5;
  localparam int NUM_CHANNELS = 12;
  localparam int PROMPT_TAP = (NUM_TAPS - 1) / 2;

  // dump beats and accumulator words per channel
  localparam int BEATS = (NUM_TAPS + 2) / 2;
  localparam int ACC_WORDS = (2 * NUM_TAPS + 2) / 3;
  localparam int ACC_WORDS_IN_ACC_RAM = (ACC_WORDS > 4) ? 4 : ACC_WORDS;

  // accumulator and dump widths
  localparam int ACC_BITS = 20;
  localparam int SUM_BITS = 16;

  // rate bus kinds
  localparam logic [1:0] KIND_PENDING = 2'd0;
  localparam logic [1:0] KIND_PHASE = 2'd1;
  localparam logic [1:0] KIND_GENERATOR = 2'd2;
  localparam logic [1:0] KIND_RATES = 2'd3;

endpackage
