// Dump capture and code discriminator queue

module engine_discriminator
  import corr_lane_pkg::*;
(
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  // dump beat on the bank write port
  input  logic        beat_valid,
  input  logic [5:0]  beat_channel,
  input  logic [1:0]  beat_index,
  input  logic [63:0] beat_data,

  // inclusion of each channel in the epoch in flight
  input  logic [47:0] included,

  // queue head, taken by the update pipeline
  input  logic        pop,
  output logic        head_valid,
  output logic [5:0]  head_channel,
  output logic [15:0] head_prompt_i,
  output logic [15:0] head_prompt_q,
  output logic [17:0] head_code_error,
  output logic        head_included,

  // one pulse for each complete dump
  output logic        dump_done,
  output logic [5:0]  dump_channel
);

  // field positions of the early, prompt and late sums
  localparam int EARLY_FIELD = 2 * PROMPT_TAP - 2;
  localparam int PROMPT_FIELD = 2 * PROMPT_TAP;
  localparam int EARLY_BEAT = EARLY_FIELD / 4;
  localparam int LATE_BEAT = EARLY_BEAT + 1;
  localparam int PROMPT_BEAT = PROMPT_FIELD / 4;
  localparam int LAST_BEAT = BEATS - 1;
  localparam int EARLY_LSB = 16 * (EARLY_FIELD % 4);
  localparam int PROMPT_LSB = 16 * (PROMPT_FIELD % 4);

  // A dump can wait up to three cycles for its update slot, so dumps closer
  // than four cycles apart need a third entry.
  localparam int DEPTH = (BEATS >= 4) ? 2 : 3;
  localparam int POINTER_BITS = (DEPTH > 2) ? 2 : 1;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    magnitude = value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic        capture_clk;
  logic        capture_load;
  logic [15:0] abs_inphase_q;
  logic [15:0] abs_quadrature_q;
  logic        late_valid_q;
  logic [5:0]  late_channel_q;
  logic [1:0]  late_index_q;

  logic        early_clk;
  logic        early_load;
  logic [16:0] larger;
  logic [16:0] smaller;
  logic [16:0] envelope;
  logic [16:0] early_envelope_q;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] finish_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;

  logic        prompt_write;
  logic        error_write;
  logic        finish;
  logic [63:0] included_padded;

  logic        entry_valid [DEPTH];
  logic [5:0]  entry_channel [DEPTH];
  logic [15:0] entry_prompt_i [DEPTH];
  logic [15:0] entry_prompt_q [DEPTH];
  logic [17:0] entry_error [DEPTH];
  logic        entry_included [DEPTH];

  // take the absolute early or late sums off the port
  //
  // The late pair sits one beat after the early pair in the same bits, so
  // one absolute value stage serves both.
  assign capture_load = beat_valid && (beat_index == 2'(EARLY_BEAT) || beat_index == 2'(LATE_BEAT));

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    abs_inphase_q <= magnitude(beat_data[EARLY_LSB +: 16]);
    abs_quadrature_q <= magnitude(beat_data[EARLY_LSB + 16 +: 16]);
  end

  // follow each beat one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid_q <= 1'b0;
      late_channel_q <= '0;
      late_index_q <= '0;
    end else begin
      late_valid_q <= beat_valid;
      late_channel_q <= beat_channel;
      late_index_q <= beat_index;
    end
  end

  // envelope max + min/2 of the early or late pair
  always_comb begin
    if (abs_inphase_q >= abs_quadrature_q) begin
      larger = {1'b0, abs_inphase_q};
      smaller = {1'b0, abs_quadrature_q};
    end else begin
      larger = {1'b0, abs_quadrature_q};
      smaller = {1'b0, abs_inphase_q};
    end
    envelope = larger + (smaller >> 1);
  end

  assign early_load = late_valid_q && late_index_q == 2'(EARLY_BEAT);

  clock_gate u_early_gate (
    .clk(clk),
    .enable(early_load),
    .test_enable(scan_en),
    .gclk(early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_envelope_q <= envelope;
  end

  assign included_padded = {16'd0, included};

  // queue writes: prompt at the port, code error and completion a cycle later
  assign prompt_write = beat_valid && beat_index == 2'(PROMPT_BEAT);
  assign error_write = late_valid_q && late_index_q == 2'(LATE_BEAT);
  assign finish = late_valid_q && late_index_q == 2'(LAST_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      finish_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      if (beat_valid && beat_index == 2'(LAST_BEAT)) begin
        write_pointer_q <= advance(write_pointer_q);
      end
      if (finish) begin
        finish_pointer_q <= advance(finish_pointer_q);
      end
      if (pop) begin
        read_pointer_q <= advance(read_pointer_q);
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        prompt_clk;
    logic        error_clk;
    logic        take_prompt;
    logic        take_error;
    logic        take_head;
    logic        valid_q;
    logic [5:0]  channel_q;
    logic [15:0] prompt_i_q;
    logic [15:0] prompt_q_q;
    logic [17:0] error_q;
    logic        included_q;

    assign take_prompt = prompt_write && write_pointer_q == POINTER_BITS'(e);
    assign take_error = error_write && finish_pointer_q == POINTER_BITS'(e);
    assign take_head = pop && read_pointer_q == POINTER_BITS'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (finish && finish_pointer_q == POINTER_BITS'(e)) begin
        valid_q <= 1'b1;
      end else if (take_head) begin
        valid_q <= 1'b0;
      end
    end

    clock_gate u_prompt_gate (
      .clk(clk),
      .enable(take_prompt),
      .test_enable(scan_en),
      .gclk(prompt_clk)
    );

    always_ff @(posedge prompt_clk) begin
      channel_q <= beat_channel;
      prompt_i_q <= beat_data[PROMPT_LSB +: 16];
      prompt_q_q <= beat_data[PROMPT_LSB + 16 +: 16];
    end

    clock_gate u_error_gate (
      .clk(clk),
      .enable(take_error),
      .test_enable(scan_en),
      .gclk(error_clk)
    );

    always_ff @(posedge error_clk) begin
      error_q <= {1'b0, early_envelope_q} - {1'b0, envelope};
      included_q <= included_padded[late_channel_q];
    end

    assign entry_valid[e] = valid_q;
    assign entry_channel[e] = channel_q;
    assign entry_prompt_i[e] = prompt_i_q;
    assign entry_prompt_q[e] = prompt_q_q;
    assign entry_error[e] = error_q;
    assign entry_included[e] = included_q;

    // an entry is refilled only once it has been taken
    assert property (@(posedge clk) disable iff (!rst_n)
      !(take_prompt || take_error) || !valid_q || take_head);
  end

  // head of the queue; a pointer never passes DEPTH - 1
  always_comb begin
    head_valid = entry_valid[0];
    head_channel = entry_channel[0];
    head_prompt_i = entry_prompt_i[0];
    head_prompt_q = entry_prompt_q[0];
    head_code_error = entry_error[0];
    head_included = entry_included[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer_q == POINTER_BITS'(e)) begin
        head_valid = entry_valid[e];
        head_channel = entry_channel[e];
        head_prompt_i = entry_prompt_i[e];
        head_prompt_q = entry_prompt_q[e];
        head_code_error = entry_error[e];
        head_included = entry_included[e];
      end
    end
  end

  assign dump_done = finish;
  assign dump_channel = late_channel_q;

  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
