// Kit cell models for the proofs

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
