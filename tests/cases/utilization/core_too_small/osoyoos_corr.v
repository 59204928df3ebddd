module osoyoos_corr(CORE_CLK, RST_N, D, Q);
  input CORE_CLK;
  input RST_N;
  input D;
  output Q;
  wire clk;
  wire [3:0] chain;
  sg13g2_IOPadIn u_pad_CORE_CLK (
    .pad(CORE_CLK),
    .p2c(clk)
  );
  sg13g2_inv_1 u_inv (
    .A(D),
    .Y(chain[0])
  );
  corr_lane u_lane0 (
    .clk(clk), .rst_n(RST_N), .d(chain[0]), .q(chain[1])
  );
  corr_lane u_lane1 (
    .clk(clk), .rst_n(RST_N), .d(chain[1]), .q(chain[2])
  );
  corr_lane u_lane2 (
    .clk(clk), .rst_n(RST_N), .d(chain[2]), .q(chain[3])
  );
  corr_lane u_lane3 (
    .clk(clk), .rst_n(RST_N), .d(chain[3]), .q(Q)
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist u_param_ram (
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist u_epoch_ram0 (
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist u_epoch_ram1 (
  );
endmodule
