// Core-side block receiver

module block_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        block_toggle,
  input  logic [63:0] block_data,
  output logic        block_valid,
  output logic [63:0] data,
  output logic [31:0] index
);

  logic        toggle_sync;
  logic        seen_q;
  logic        arrival;
  logic        valid_q;
  logic [63:0] data_q;
  logic [31:0] index_q;
  logic        data_clk;
  logic        index_clk;

  // synchronize the block toggle
  sync_2ff u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(block_toggle),
    .q(toggle_sync)
  );

  // The last-toggle flop follows the synchronizer in every cycle, also while
  // cleared, so that a toggle that moved during a reset is never taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= toggle_sync;
    end
  end

  assign arrival = (toggle_sync != seen_q) && !clear;

  // take the held block
  clock_gate u_data_gate (
    .clk(clk),
    .enable(arrival),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= block_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= arrival;
    end
  end

  // count blocks handed over since the last reset
  clock_gate u_index_gate (
    .clk(clk),
    .enable(valid_q || clear),
    .test_enable(scan_en),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (clear) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + 32'd1;
    end
  end

  assign block_valid = valid_q;
  assign data = data_q;
  assign index = index_q;

endmodule
