module corr_lane(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire n1;
  sg13g2_buf_1 u_buf (
    .A(d),
    .X(n1)
  );
  sg13g2_dfrbp_1 u_flop (
    .CLK(clk),
    .D(n1),
    .RESET_B(rst_n),
    .Q(q)
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist u_state_ram (
  );
  RM_IHPSG13_1P_64x64_c2_bm_bist u_acc_ram (
  );
endmodule
