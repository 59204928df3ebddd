// Sample capture and block packing

module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  i,
  input  logic [1:0]  q,
  input  logic        capture_en,
  output logic        block_toggle,
  output logic [63:0] block_data
);

  logic        enable_sync;
  logic        active_q;
  logic [3:0]  iq_q;
  logic [3:0]  count_q;
  logic [59:0] pack_q;
  logic        block_done;
  logic        toggle_q;
  logic [63:0] block_q;
  logic        pack_clk;
  logic        block_clk;

  // synchronize the enable from the register file
  sync_2ff u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(capture_en),
    .q(enable_sync)
  );

  // take the pins every edge
  always_ff @(posedge clk) begin
    iq_q <= {i, q};
  end

  // mark the samples that belong to a block
  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= enable_sync;
    end
  end

  // count samples in the block, restart when capture stops
  always_ff @(posedge clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      count_q <= '0;
    end else if (active_q) begin
      count_q <= count_q + 4'd1;
    end else begin
      count_q <= '0;
    end
  end

  assign block_done = active_q && (count_q == 4'd15);

  // shift samples in, earliest ends at the low nibble
  clock_gate u_pack_gate (
    .clk(clk),
    .enable(active_q),
    .test_enable(scan_en),
    .gclk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_q <= {iq_q, pack_q[59:4]};
  end

  // hold the finished block for the core
  clock_gate u_block_gate (
    .clk(clk),
    .enable(block_done),
    .test_enable(scan_en),
    .gclk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= {iq_q, pack_q};
  end

  // The toggle is reset by the chip reset only, so that a capture reset in
  // the middle of a crossing cannot move it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else if (block_done) begin
      toggle_q <= ~toggle_q;
    end
  end

  assign block_toggle = toggle_q;
  assign block_data = block_q;

endmodule
