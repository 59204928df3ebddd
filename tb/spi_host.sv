// SPI host, mode 0

`timescale 1ns/1ps

module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso,
  input  logic test_clk
);

  localparam realtime HALF = 20.0;

  int miso_errors = 0;
  int frames = 0;

  initial begin
    sclk = 0;
    cs_n = 1;
    mosi = 0;
  end

  // One frame: 88 bits for a write, 120 for a read, whose 64 data bits follow the
  // 32 dummy bits. With stop_edge > 0, CS_N rises stop_delay after that rising
  // edge and stays high for one SCLK cycle, which ends the frame early.
  task automatic frame(input bit [7:0] command, input bit [15:0] address, input bit [63:0] data,
                       output bit [63:0] read_data, input int stop_edge = 0, input realtime stop_delay = 0.0);
    bit [119:0] bits;
    int length = command == 8'h80 ? 120 : 88;
    bits = command == 8'h80 ? {command, address, 96'b0} : {command, address, data, 32'b0};
    read_data = 0;
    frames++;
    if (miso !== 1'b0) miso_errors++;
    cs_n = 0;
    #(HALF);
    for (int k = 1; k <= length; k++) begin
      mosi = bits[120 - k];
      #(HALF);
      sclk = 1;

      // sample MISO at the rising edge
      if (command == 8'h80 && k >= 57) read_data = {read_data[62:0], miso};
      else if (miso !== 1'b0) miso_errors++;

      if (k == stop_edge) begin
        if (stop_delay < HALF) begin
          #(stop_delay);
          cs_n = 1;
          #(HALF - stop_delay);
          sclk = 0;
          #(2 * HALF - (HALF - stop_delay));
        end else begin
          #(HALF);
          sclk = 0;
          #(stop_delay - HALF);
          cs_n = 1;
          #(2 * HALF);
        end
        mosi = 0;
        return;
      end
      #(HALF);
      sclk = 0;
    end
    #(HALF);
    cs_n = 1;
    mosi = 0;
    #(2 * HALF);
  endtask

  // SCLK edges with CS_N high, which start no frame
  task automatic idle_clocks(input int count);
    for (int k = 0; k < count; k++) begin
      #HALF sclk = 1;
      #HALF sclk = 0;
    end
  endtask

  // Frame for TEST_MODE, where the SPI logic runs on test_clk and only RST_N
  // resets its bit counter, so CS_N stays high. Bit 1 is driven at once and taken
  // at the next rising edge; the clocking goes on to the 127th edge, past the end
  // of any frame.
  task automatic test_frame(input bit [7:0] command, input bit [15:0] address, input bit [63:0] data,
                            output bit [63:0] read_data);
    bit [119:0] bits;
    int length = command == 8'h80 ? 120 : 88;
    bits = command == 8'h80 ? {command, address, 96'b0} : {command, address, data, 32'b0};
    read_data = 0;
    frames++;
    for (int k = 1; k <= 127; k++) begin
      mosi = k <= length ? bits[120 - k] : 1'b0;
      @(posedge test_clk);
      if (command == 8'h80 && k >= 57 && k <= 120) read_data = {read_data[62:0], miso};
      else if (miso !== 1'b0) miso_errors++;
      @(negedge test_clk);
    end
    mosi = 0;
  endtask

endmodule
