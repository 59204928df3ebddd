// Four-state check of the chip pins

`timescale 1ns/1ps

module xcheck_tb;

  import corr_lane_pkg::NUM_TAPS;
  import corr_lane_pkg::BEATS;

  localparam realtime CORE_HALF = 7.518 / 2.0;
  localparam realtime SAMPLE_HALF = 61.095 / 2.0;
  localparam realtime SPI_HALF = 20.0;
  localparam realtime RESET_LENGTH = 500.0;
  localparam int RESULT_WORD = 1 + 48 * BEATS;
  localparam int SAMPLE_EDGES = 3 + 18 * 16;
  localparam int MAX_REPORTS = 10;

  // Four channels, one per lane, two with even and two with odd local numbers
  localparam int CHANNEL_LIST [4] = '{0, 5, 10, 15};

  logic core_clk = 0;
  logic rst_n = 0;
  logic sample_clk = 0;
  logic [1:0] i_pin = 0;
  logic [1:0] q_pin = 0;
  logic sclk = 0;
  logic cs_n = 1;
  logic mosi = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = 0;
  wire miso;
  wire irq;
  wire epoch_pin;
  wire bist_done;
  wire [3:0] scan_out;

  osoyoos_corr dut (
    .CORE_CLK(core_clk),
    .RST_N(rst_n),
    .SAMPLE_CLK(sample_clk),
    .I(i_pin),
    .Q(q_pin),
    .SCLK(sclk),
    .CS_N(cs_n),
    .MOSI(mosi),
    .MISO(miso),
    .IRQ(irq),
    .EPOCH(epoch_pin),
    .TEST_MODE(test_mode),
    .SCAN_EN(scan_en),
    .SCAN_IN(scan_in),
    .SCAN_OUT(scan_out),
    .BIST_DONE(bist_done)
  );

  int errors = 0;
  int pin_reports = 0;
  int words_read = 0;
  bit watching = 0;
  bit sample_run = 1;
  string plant = "";
  logic [47:0] enable_mask = 0;

  // clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  // Run the sample clock until sample_run drops, with samples from a
  // linear feedback register changed at the falling edge
  logic [15:0] lfsr = 16'hACE1;

  initial begin
    forever begin
      if (!sample_run) wait (sample_run);
      #(SAMPLE_HALF);
      sample_clk = 1;
      #(SAMPLE_HALF);
      sample_clk = 0;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      {i_pin, q_pin} = lfsr[3:0];
    end
  end

  function automatic void fail(string message);
    errors++;
    $error("xcheck: %s", message);
  endfunction

  // watch every output pin at each clock edge once the reset has ended
  // On a stitched netlist SCAN_OUT carries the last flop of each chain,
  // which functional mode leaves free, so +stitched leaves it out
  bit stitched = 0;
  initial stitched = $test$plusargs("stitched");

  function automatic void check_pins(string edge_name);
    logic [7:0] pins = {miso, irq, epoch_pin, bist_done, stitched ? 4'b0000 : scan_out};
    if (watching && $isunknown(pins) && pin_reports < MAX_REPORTS) begin
      pin_reports++;
      fail($sformatf("unknown output at %s: MISO %b IRQ %b EPOCH %b BIST_DONE %b SCAN_OUT %b",
                     edge_name, miso, irq, epoch_pin, bist_done, scan_out));
    end
  endfunction

  always @(posedge core_clk) check_pins("CORE_CLK");
  always @(posedge sclk) check_pins("SCLK");
  always @(negedge sclk) #1 check_pins("SCLK fall");

  // One SPI frame, MSB first, with MISO taken at each rising edge in four states
  task automatic frame(input logic [7:0] command, input logic [15:0] address,
                       input logic [63:0] data, output logic [63:0] read_data);
    logic [119:0] bits;
    int length = command == 8'h80 ? 120 : 88;
    bits = command == 8'h80 ? {command, address, 96'b0} : {command, address, data, 32'b0};
    read_data = 'x;
    cs_n = 0;
    #(SPI_HALF);
    for (int k = 1; k <= length; k++) begin
      mosi = bits[120 - k];
      #(SPI_HALF);
      sclk = 1;
      if (command == 8'h80 && k >= 57) read_data = {read_data[62:0], miso};
      #(SPI_HALF);
      sclk = 0;
    end
    #(SPI_HALF);
    cs_n = 1;
    mosi = 0;
    #(2 * SPI_HALF);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [63:0] data);
    logic [63:0] unused;
    frame(8'h00, address, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] address, input string what, output logic [63:0] data);
    frame(8'h80, address, 64'b0, data);
    words_read++;
    $display("xcheck: %t read %s 0x%04h = %h", $realtime, what, address, data);
    if ($isunknown(data)) fail($sformatf("%s (0x%04h) reads back with unknown bits: %h", what, address, data));
  endtask

  // Read one channel's dump beats from the host bank
  task automatic read_dump(int g);
    logic [63:0] data;
    for (int b = 0; b < BEATS; b++) begin
      read_reg(16'h2000 + 16'(1 + g * BEATS + b), $sformatf("dump %0d beat %0d", g, b), data);
    end
  endtask

  // set-up words of one channel: phase, generator, rates
  task automatic setup_channel(int g);
    logic [63:0] phase = {32'h1000_0000 * g, 32'h4000_0000};
    logic [63:0] generator = {32'b0, 2'b0, 10'(100 + g), 10'(3 * g + 17), 10'h3FF};
    logic [63:0] rates = {32'h4000_0000, 32'h1000_0000};
    if (g == CHANNEL_LIST[0] && plant == "phase") begin
      phase[63:56] = 'x;
      $display("xcheck: phase word of channel %0d sent with bits 63..56 unknown", g);
    end
    if (g == CHANNEL_LIST[0] && plant == "generator") begin
      generator[5:0] = 'x;
      $display("xcheck: generator word of channel %0d sent with bits 5..0 unknown", g);
    end
    write_reg(16'h1000 + 16'(g), 64'h0400_0000_1000_0000);
    write_reg(16'h1040 + 16'(g), {16'h4000, 16'h2000, 16'hE000, 16'h0000});
    write_reg(16'h1080 + 16'(g), 64'b0);
    write_reg(16'h3000 + 16'(4 * g + 1), phase);
    write_reg(16'h3000 + 16'(4 * g + 2), generator);
    write_reg(16'h3000 + 16'(4 * g + 3), rates);
    enable_mask[g] = 1'b1;
  endtask

  initial begin
    logic [63:0] data;
    logic [63:0] first_epoch;
    logic [63:0] dump_mask;
    int edges;
    int unsigned revision;

    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("plant_x=%s", plant));
    $display("xcheck: %0d taps, %0d beats a dump, result words from %0d", NUM_TAPS, BEATS, RESULT_WORD);

    // Check the control outputs during and after the reset
    #(RESET_LENGTH / 2);
    if ($isunknown({irq, epoch_pin, miso, bist_done, stitched ? 4'b0000 : scan_out}))
      fail($sformatf("unknown output during reset: IRQ %b EPOCH %b MISO %b BIST_DONE %b SCAN_OUT %b",
                     irq, epoch_pin, miso, bist_done, scan_out));
    #(RESET_LENGTH / 2);
    rst_n = 1;
    #200;
    $display("xcheck: %t reset released: IRQ %b EPOCH %b MISO %b BIST_DONE %b SCAN_OUT %b",
             $realtime, irq, epoch_pin, miso, bist_done, scan_out);
    if ({irq, epoch_pin, miso, bist_done} !== 4'b0000)
      fail("IRQ, EPOCH, MISO and BIST_DONE are not all low after the reset");
    watching = 1;

    // The revision field is 0x0001 but on the metal-only chip with POLARITY
    // (+id_revision=2)
    if (!$value$plusargs("id_revision=%d", revision)) revision = 1;
    read_reg(16'h0000, "ID", data);
    if (data !== (64'h4F53_4F59_0000_0000 | (64'(revision) << 16) | 64'(NUM_TAPS))) fail("ID does not match");

    // Set up the channels and the loop, then start the capture
    foreach (CHANNEL_LIST[n]) setup_channel(CHANNEL_LIST[n]);
    write_reg(16'h0004, {32'b0, 16'd10894, 8'd2, 8'd4});
    write_reg(16'h0006, 64'h1);
    write_reg(16'h0003, 64'd8);
    write_reg(16'h0002, {16'b0, enable_mask});
    $display("xcheck: %t %0d channels set up and enabled, mask %h", $realtime, $size(CHANNEL_LIST), enable_mask);
    write_reg(16'h0001, 64'h1);

    // Two epochs of eight blocks and two blocks more, then stop the samples
    edges = 0;
    while (edges < SAMPLE_EDGES) begin
      @(posedge sample_clk);
      edges++;
    end
    sample_run = 0;
    $display("xcheck: %t sample clock stopped after %0d edges", $realtime, edges);

    fork
      wait (irq === 1'b1);
      #20000;
    join_any
    disable fork;
    if (irq !== 1'b1) fail("IRQ did not rise for the results");

    // Read the registers and the host bank's written words
    read_reg(16'h0005, "IRQ_STATUS", data);
    read_reg(16'h0007, "STATUS", data);
    read_reg(16'h0008, "OVERRUN", data);
    read_reg(16'h000A, "BLOCK_CYCLES", data);
    read_reg(16'h0009, "BIST", data);
    read_reg(16'h2000, "epoch number", first_epoch);
    read_reg(16'h2000 + 16'(RESULT_WORD), "dump mask", dump_mask);
    read_reg(16'h2000 + 16'(RESULT_WORD + 1), "included mask", data);
    read_reg(16'h2000 + 16'(RESULT_WORD + 2), "vx, vy", data);
    read_reg(16'h2000 + 16'(RESULT_WORD + 3), "vz, vb", data);
    foreach (CHANNEL_LIST[n]) read_dump(CHANNEL_LIST[n]);
    read_reg(16'h20FF, "epoch number, last", data);

    // Guard against a run in which nothing was dumped
    if (data !== first_epoch) fail("words 0 and 255 of the host bank name different epochs");
    if ((dump_mask[47:0] & enable_mask) !== enable_mask)
      fail($sformatf("dump mask %h misses enabled channels %h", dump_mask[47:0], enable_mask));

    #200;
    if (errors == 0) begin
      $display("xcheck: PASS, %0d words read, no unknown pin after reset", words_read);
      $finish;
    end
    $fatal(1, "xcheck: FAIL, %0d errors", errors);
  end

  // bound the run
  initial begin
    #2ms;
    $fatal(1, "xcheck: FAIL, time limit reached");
  end

endmodule
