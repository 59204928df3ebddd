// Epoch-end monitor for the rule of mutant 12

// Count the issues of an epoch's last block, and fail on a dump beat at the
// engine in the same cycle. The lanes dump only in the first and last block
// of an epoch, so none should be in flight then. Bound into the RTL alone,
// since the netlists have no vector_engine.
module epoch_end_monitor (
  input logic       clk,
  input logic       last_issue,
  input logic [3:0] lane_dump_valid
);
  int last_issues = 0;

  always @(posedge clk) begin
    if (last_issue === 1'b1) begin
      last_issues++;
      if (lane_dump_valid !== 4'd0)
        $error("a dump beat reached the engine with the issue of an epoch's last block");
    end
  end

  final $display("%0d issues of an epoch's last block, none with a dump beat at the engine", last_issues);
endmodule

bind vector_engine epoch_end_monitor u_epoch_end_monitor (
  .clk(clk),
  .last_issue(last_issue),
  .lane_dump_valid(lane_dump_valid)
);
