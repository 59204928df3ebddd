// Correlator lane constants

package corr_lane_pkg;

  // sizing
  localparam int NUM_TAPS = 3;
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

  // state memory write sources
  localparam logic [2:0] STATE_SOURCE_NONE = 3'd0;
  localparam logic [2:0] STATE_SOURCE_PHASE = 3'd1;
  localparam logic [2:0] STATE_SOURCE_GENERATOR = 3'd2;
  localparam logic [2:0] STATE_SOURCE_EXTRA = 3'd3;
  localparam logic [2:0] STATE_SOURCE_RATES = 3'd4;
  localparam logic [2:0] STATE_SOURCE_HOLD = 3'd5;

  // state memory words of a channel
  localparam logic [1:0] WORD_PHASE = 2'd0;
  localparam logic [1:0] WORD_GENERATOR = 2'd1;
  localparam logic [1:0] WORD_RATES = 2'd2;
  localparam logic [1:0] WORD_PENDING = 2'd3;
  localparam logic [5:0] EXTRA_BASE = 6'd48;

endpackage
