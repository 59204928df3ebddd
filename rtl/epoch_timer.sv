// Epoch timer and effective enables

module epoch_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [47:0] chan_enable,
  input  logic [9:0]  epoch_blocks,
  output logic        ready,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_apply,
  output logic [47:0] enable,
  output logic [9:0]  epoch_length,
  output logic        epoch_pin
);

  logic [2:0]  settle_q;
  logic [9:0]  count_q;
  logic [10:0] count_plus_two;
  logic        first_q;
  logic        last_q;
  logic        apply_q;
  logic [9:0]  length_q;
  logic [47:0] enable_q;
  logic        pin_q;
  logic [5:0]  pin_count_q;
  logic        count_clk;
  logic        length_clk;
  logic        enable_clk;

  // Accept blocks only some cycles after the release, so that the lanes'
  // own reset synchronizers have let go before their first block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 3'd7) begin
      settle_q <= settle_q + 3'd1;
    end
  end

  assign ready = (settle_q == 3'd7);

  // count accepted blocks and form the next block's tags
  assign count_plus_two = {1'b0, count_q} + 11'd2;

  // The count and length gates also open in reset, so that their nonzero
  // reset values load even in a simulator that starts with the reset low.
  clock_gate u_count_gate (
    .clk(clk),
    .enable(issue || !rst_n),
    .test_enable(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      first_q <= 1'b1;
      last_q <= 1'b0;
      apply_q <= 1'b0;
    end else if (last_q) begin
      count_q <= '0;
      first_q <= 1'b1;
      last_q <= 1'b0;
      apply_q <= 1'b0;
    end else begin
      count_q <= count_q + 10'd1;
      first_q <= 1'b0;
      last_q <= !first_q && (count_plus_two == {1'b0, length_q});
      apply_q <= (count_q == 10'd2);
    end
  end

  // latch the epoch length at block 0
  clock_gate u_length_gate (
    .clk(clk),
    .enable((issue && first_q) || !rst_n),
    .test_enable(scan_en),
    .gclk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q <= 10'd1023;
    end else begin
      length_q <= epoch_blocks;
    end
  end

  // copy the enables at every block except block 0
  clock_gate u_enable_gate (
    .clk(clk),
    .enable(issue && !first_q),
    .test_enable(scan_en),
    .gclk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= chan_enable;
    end
  end

  // drive EPOCH for 64 cycles from block 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_q <= 1'b0;
      pin_count_q <= '0;
    end else if (issue && first_q) begin
      pin_q <= 1'b1;
      pin_count_q <= '0;
    end else if (pin_q) begin
      pin_q <= (pin_count_q != 6'd63);
      pin_count_q <= pin_count_q + 6'd1;
    end
  end

  assign tag_first = first_q;
  assign tag_last = last_q;
  assign tag_apply = apply_q;
  assign enable = enable_q;
  assign epoch_length = length_q;
  assign epoch_pin = pin_q;

endmodule
