// Engine multiplier, 16 x 24 signed

module engine_multiplier (
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] a,
  input  logic [23:0] b,
  output logic [39:0] product
);

  logic               operand_clk;
  logic               product_clk;
  logic               loaded_q;
  logic signed [15:0] a_q;
  logic signed [23:0] b_q;
  logic signed [39:0] product_q;

  // operand registers
  clock_gate u_operand_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_q <= a;
    b_q <= b;
  end

  // product register, one cycle after each load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= load;
    end
  end

  clock_gate u_product_gate (
    .clk(clk),
    .enable(loaded_q),
    .test_enable(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q <= a_q * b_q;
  end

  assign product = product_q;

endmodule
