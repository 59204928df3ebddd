// Block issue with overrun drop

module block_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block_valid,
  input  logic [31:0] block_index,
  input  logic        tracking,
  input  logic [3:0]  lane_overrun,
  input  logic        tag_first,
  input  logic        tag_last,
  input  logic        tag_apply,
  output logic        accept,
  output logic        issue,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_apply,
  output logic        overrun_event,
  output logic [31:0] overrun_count,
  output logic [31:0] overrun_index
);

  logic        drop;
  logic        issue_q;
  logic        first_q;
  logic        last_q;
  logic        apply_q;
  logic        event_q;
  logic [31:0] count_q;
  logic [31:0] index_q;
  logic        drop_clk;

  // decide on the received block
  assign accept = block_valid && tracking && (lane_overrun == 4'd0);
  assign drop = block_valid && tracking && (lane_overrun != 4'd0);

  // issue to all lanes with the timer's tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      apply_q <= 1'b0;
      event_q <= 1'b0;
    end else begin
      issue_q <= accept;
      first_q <= accept && tag_first;
      last_q <= accept && tag_last;
      apply_q <= accept && tag_apply;
      event_q <= drop;
    end
  end

  // count dropped blocks and keep the last index
  clock_gate u_drop_gate (
    .clk(clk),
    .enable(drop),
    .test_enable(scan_en),
    .gclk(drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      index_q <= '0;
    end else begin
      count_q <= count_q + 32'd1;
      index_q <= block_index;
    end
  end

  assign issue = issue_q;
  assign issue_first = first_q;
  assign issue_last = last_q;
  assign issue_apply = apply_q;
  assign overrun_event = event_q;
  assign overrun_count = count_q;
  assign overrun_index = index_q;

  // a lane never receives a block while one is held
  assert property (@(posedge clk) disable iff (!rst_n) !issue_q || (lane_overrun == 4'd0));

endmodule
