// Scan shift through the four chains

`timescale 1ns/1ps

module scan_tb;

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 4;
  localparam int EXTRA_BITS = 128;
  localparam int MAX_LENGTH = 8192;

  logic core_clk = 0;
  logic rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [3:0] scan_in = 0;
  wire miso;
  wire irq;
  wire epoch_pin;
  wire bist_done;
  wire [3:0] scan_out;

  osoyoos_corr dut (
    .CORE_CLK(core_clk),
    .RST_N(rst_n),
    .SAMPLE_CLK(1'b0),
    .I(2'b00),
    .Q(2'b00),
    .SCLK(1'b0),
    .CS_N(1'b1),
    .MOSI(1'b0),
    .MISO(miso),
    .IRQ(irq),
    .EPOCH(epoch_pin),
    .TEST_MODE(test_mode),
    .SCAN_EN(scan_en),
    .SCAN_IN(scan_in),
    .SCAN_OUT(scan_out),
    .BIST_DONE(bist_done)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  logic seen [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int errors = 0;

  // Find where the pattern came out, for the failure message
  function automatic int measured_length(int k, int cycles);
    for (int delay = 1; delay + EXTRA_BITS <= cycles; delay++) begin
      bit match = 1;
      for (int n = 0; n < EXTRA_BITS && match; n++) begin
        if (seen[k][delay - 1 + n] !== logic'(pattern[k][n])) match = 0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic int cycles = 0;
    automatic int seed = 1;

    // Take the chain lengths that the flow reported
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "scan: FAIL, no usable +chain%0d= length", k);
      end
      cycles = length[k] + EXTRA_BITS > cycles ? length[k] + EXTRA_BITS : cycles;
    end
    $timeformat(-9, 0, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int n = 0; n < cycles; n++) pattern[k][n] = 1'($urandom);
    end
    $display("scan: chains of %0d, %0d, %0d and %0d flops, %0d shift cycles at %0.1f MHz",
             length[0], length[1], length[2], length[3], cycles, 1000.0 / SHIFT_PERIOD);

    // Change the inputs at the falling edge and take the outputs 1 ns before it
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][n];
      #(SHIFT_PERIOD / 2);
      core_clk = 1;
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int k = 0; k < CHAINS; k++) seen[k][n] = scan_out[k];
      #1.0;
      core_clk = 0;
      if (n % 500 == 0) $display("scan: %t cycle %0d", $realtime, n);
    end

    // Bit n enters at rising edge n and reaches SCAN_OUT at edge n + length - 1
    for (int k = 0; k < CHAINS; k++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      for (int n = 0; n + length[k] <= cycles; n++) begin
        automatic logic value = seen[k][n + length[k] - 1];
        if ($isunknown(value)) unknown++;
        else if (value !== logic'(pattern[k][n])) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("scan: chain %0d: %0d bits came out after %0d flops", k, cycles - length[k] + 1, length[k]);
      end else begin
        automatic int found = measured_length(k, cycles);
        errors++;
        if (found > 0) begin
          $error("scan: chain %0d: %0d wrong and %0d unknown bits after %0d flops; the pattern came out after %0d",
                 k, wrong, unknown, length[k], found);
        end else begin
          $error("scan: chain %0d: %0d wrong and %0d unknown bits after %0d flops; the pattern never came out whole",
                 k, wrong, unknown, length[k]);
        end
      end
    end

    if (errors == 0) begin
      $display("scan: PASS, every chain shifts its pattern through");
      $finish;
    end
    $fatal(1, "scan: FAIL, %0d of %0d chains", errors, CHAINS);
  end

endmodule
