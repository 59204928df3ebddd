// BIST controller as the core drives it

module unit_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic        done_event,
  output logic [10:0] fail_map,
  output logic        bist_en,
  output logic        mem_rd,
  output logic        mem_wr,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] param_rdata,
  input  logic [63:0] epoch0_rdata,
  input  logic [63:0] epoch1_rdata,
  output logic [5:0]  lane_addr,
  output logic        lane_we,
  output logic        lane_re,
  output logic        lane_data,
  output logic        lane_expect,
  output logic        lane_clear,
  input  logic [7:0]  lane_fail
);

  mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .running(running),
    .done(done),
    .done_event(done_event),
    .fail_map(fail_map),
    .bist_en(bist_en),
    .mem_rd(mem_rd),
    .mem_wr(mem_wr),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .param_rdata(param_rdata),
    .epoch0_rdata(epoch0_rdata),
    .epoch1_rdata(epoch1_rdata),
    .lane_addr(lane_addr),
    .lane_we(lane_we),
    .lane_re(lane_re),
    .lane_data(lane_data),
    .lane_expect(lane_expect),
    .lane_clear(lane_clear),
    .lane_fail(lane_fail)
  );

endmodule
