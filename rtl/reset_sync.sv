// Reset synchronizer with test bypass

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // In test mode only the raw chip reset clears these flops, because a soft
  // reset behind rst_n_in is itself a scan flop and would clear them mid-shift.
  sg13g2_mux2_2 u_clear_select (
    .A0(rst_n_in),
    .A1(test_rst_n),
    .S(test_mode),
    .X(clear_n)
  );

  // assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // In test mode the raw chip reset drives the domain, so that shifting a
  // chain through these flops never resets the logic behind them. A kit mux
  // keeps the select a single cell that case analysis on TEST_MODE cuts.
  sg13g2_mux2_2 u_bypass (
    .A0(sync_q),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
