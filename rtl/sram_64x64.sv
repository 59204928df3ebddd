// 64x64 single-port SRAM wrapper

module sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional port
  input  logic        rd_req,
  input  logic        wr_req,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_rd,
  input  logic        bist_wr,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        func_access;
  logic        bist_access;
  logic        read_issued_q;
  logic        capture_clk;
  logic [63:0] dout;
  logic [63:0] rdata_q;

  assign func_access = (rd_req | wr_req) & ~bist_en;
  assign bist_access = (bist_rd | bist_wr) & bist_en;

  // macro; A_BIST_CLK shares the functional clock net
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(func_access),
    .A_WEN(wr_req & ~bist_en),
    .A_REN(rd_req & ~bist_en),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_access),
    .A_BIST_WEN(bist_wr),
    .A_BIST_REN(bist_rd),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_wdata),
    .A_BIST_BM({64{1'b1}})
  );

  // track reads for the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= (rd_req & ~bist_en) | (bist_rd & bist_en);
    end
  end

  // capture read data at the pin edge, no logic in front
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued_q),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_q <= dout;
  end

  assign rdata = rdata_q;
  assign bist_rdata = rdata_q;

  // one request a cycle on the single port
  assert property (@(posedge clk) disable iff (!rst_n) !(rd_req && wr_req));
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_rd && bist_wr));
  assert property (@(posedge clk) disable iff (!rst_n) !(bist_en && (rd_req || wr_req)));

endmodule
