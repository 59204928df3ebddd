// Memory BIST collar

module lane_bist_collar (
  input  logic        clk,
  input  logic        rst_n,

  // narrow command from the controller
  input  logic        bist_en,
  input  logic [5:0]  bist_addr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,

  // wrapper BIST ports, shared by both memories
  output logic        ram_bist_en,
  output logic        ram_bist_rd,
  output logic        ram_bist_wr,
  output logic [5:0]  ram_bist_addr,
  output logic [63:0] ram_bist_wdata,
  input  logic [63:0] state_bist_rdata,
  input  logic [63:0] acc_bist_rdata,

  output logic [1:0]  bist_fail
);

  logic       enable_q;
  logic [5:0] addr_q;
  logic       write_q;
  logic       read_q;
  logic       data_q;
  logic       expect_q;
  logic       clear_q;
  logic [1:0] check_q;
  logic [1:0] expect_delay_q;
  logic [1:0] fail_q;

  // register the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      addr_q <= 6'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      data_q <= 1'b0;
      expect_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      enable_q <= bist_en;
      addr_q <= bist_addr;
      write_q <= bist_we;
      read_q <= bist_re;
      data_q <= bist_data;
      expect_q <= bist_expect;
      clear_q <= bist_clear;
    end
  end

  assign ram_bist_en = enable_q;
  assign ram_bist_rd = enable_q & read_q;
  assign ram_bist_wr = enable_q & write_q;
  assign ram_bist_addr = addr_q;
  assign ram_bist_wdata = {64{data_q}};

  // compare behind the read-data register
  logic mismatch_state;
  logic mismatch_acc;

  assign mismatch_state = check_q[1] & (state_bist_rdata != {64{expect_delay_q[1]}});
  assign mismatch_acc = check_q[1] & (acc_bist_rdata != {64{expect_delay_q[1]}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 2'd0;
      expect_delay_q <= 2'd0;
      fail_q <= 2'd0;
    end else begin
      check_q <= {check_q[0], enable_q & read_q};
      expect_delay_q <= {expect_delay_q[0], expect_q};
      if (clear_q) begin
        fail_q <= 2'd0;
      end else begin
        fail_q <= fail_q | {mismatch_acc, mismatch_state};
      end
    end
  end

  assign bist_fail = fail_q;

endmodule
