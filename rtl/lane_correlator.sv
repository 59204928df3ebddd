// Tap correlators and accumulator banks

module lane_correlator
  import corr_lane_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // wiped samples and tap chips of the pair
  input  logic signed [6:0]   wipe_i_a,
  input  logic signed [6:0]   wipe_q_a,
  input  logic signed [6:0]   wipe_i_b,
  input  logic signed [6:0]   wipe_q_b,
  input  logic [NUM_TAPS-1:0] code_a,
  input  logic [NUM_TAPS-1:0] code_b,

  // sequencer
  input  logic                window,
  input  logic                window_first,
  input  logic                window_bank,
  input  logic                arrive,
  input  logic [1:0]          arrive_word,
  input  logic                arrive_extra,
  input  logic                arrive_bank,
  input  logic                arrive_clear,
  input  logic                acc_wdata_load,
  input  logic [1:0]          acc_wdata_word,
  input  logic                acc_wdata_bank,
  input  logic                extra_bank,

  // stored sums
  input  logic [59:0]         acc_rdata,
  input  logic [59:0]         state_rdata,

  // sums to write back and to dump
  output logic [63:0]         acc_wdata,
  output logic [59:0]         extra_word
);

  localparam int FIELDS = 2 * NUM_TAPS;

  // sum the pair per tap
  logic signed [7:0] part [FIELDS];

  for (genvar f = 0; f < FIELDS; f++) begin : g_part
    logic signed [7:0] value_a;
    logic signed [7:0] value_b;

    assign value_a = 8'(((f % 2) == 0) ? wipe_i_a : wipe_q_a);
    assign value_b = 8'(((f % 2) == 0) ? wipe_i_b : wipe_q_b);
    assign part[f] = (code_a[f / 2] ? -value_a : value_a) + (code_b[f / 2] ? -value_b : value_b);
  end

  // The two banks take alternate channels, so one bank accumulates while
  // the other still holds the sums being written back and dumped. Words 0
  // and 1 arrive in the bank that is not summing and are only loaded, so
  // one adder per field serves both banks.
  wire [59:0] word_q [2][ACC_WORDS];
  wire [59:0] first_word_next;

  for (genvar w = 0; w < ACC_WORDS; w++) begin : g_word
    logic arrival;
    logic arrival_summed;
    logic word_clk [2];

    if (w < 4) begin : g_acc_word
      assign arrival = arrive & (arrive_word == 2'(w));
    end else begin : g_extra_word
      assign arrival = arrive_extra;
    end
    assign arrival_summed = arrival & window & (arrive_bank == window_bank);

    for (genvar b = 0; b < 2; b++) begin : g_gate
      clock_gate u_word_gate (
        .clk(clk),
        .enable((window & (window_bank == 1'(b))) | (arrival & (arrive_bank == 1'(b)))),
        .test_enable(scan_en),
        .gclk(word_clk[b])
      );
    end

    for (genvar j = 0; j < 3; j++) begin : g_field
      if (3 * w + j < FIELDS) begin : g_used
        logic [ACC_BITS-1:0] bank0_q;
        logic [ACC_BITS-1:0] bank1_q;
        logic [ACC_BITS-1:0] summing;
        logic [ACC_BITS-1:0] stored;
        logic [ACC_BITS-1:0] loaded;
        logic [ACC_BITS-1:0] addend;
        logic [ACC_BITS-1:0] sum;

        assign summing = window_bank ? bank1_q : bank0_q;
        assign stored = (w < 4) ? acc_rdata[20 * j +: 20] : state_rdata[20 * j +: 20];
        assign loaded = arrive_clear ? '0 : stored;
        assign addend = window ? ACC_BITS'(part[3 * w + j]) : '0;

        // Word 3 is read last and arrives one cycle into the sum, so its
        // fields start from zero and add the stored value on arrival.
        if (w == 3) begin : g_late
          assign sum = ((window & ~window_first) ? summing : '0) + (arrival_summed ? loaded : '0) + addend;
        end else begin : g_early
          assign sum = (arrival_summed ? loaded : summing) + addend;
        end

        always_ff @(posedge word_clk[0]) begin
          bank0_q <= (window & ~window_bank) ? sum : loaded;
        end

        always_ff @(posedge word_clk[1]) begin
          bank1_q <= (window & window_bank) ? sum : loaded;
        end

        assign word_q[0][w][20 * j +: 20] = bank0_q;
        assign word_q[1][w][20 * j +: 20] = bank1_q;

        if (w == 0) begin : g_first
          assign first_word_next[20 * j +: 20] = sum;
        end
      end else begin : g_unused
        assign word_q[0][w][20 * j +: 20] = '0;
        assign word_q[1][w][20 * j +: 20] = '0;
      end
    end
  end

  // leave the late control unused
  if (ACC_WORDS_IN_ACC_RAM < 4) begin : g_no_late
    logic unused_window_first;

    assign unused_window_first = window_first;
  end

  // Word 0 is taken from the adders in the last cycle of the sum, so the
  // write-back starts one cycle earlier.
  logic [59:0] write_word;

  always_comb begin
    write_word = first_word_next;
    for (int w = 1; w < ACC_WORDS_IN_ACC_RAM; w++) begin
      if (acc_wdata_word == 2'(w)) begin
        write_word = word_q[acc_wdata_bank][w];
      end
    end
  end

  logic        wdata_clk;
  logic [63:0] acc_wdata_q;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(acc_wdata_load),
    .test_enable(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    acc_wdata_q <= {4'd0, write_word};
  end

  assign acc_wdata = acc_wdata_q;

  // pass the fifth word out
  if (ACC_WORDS > 4) begin : g_extra
    assign extra_word = word_q[extra_bank][4];
  end else begin : g_no_extra
    logic unused_extra_controls;

    assign extra_word = '0;
    assign unused_extra_controls = arrive_extra ^ extra_bank;
  end

endmodule
