// Changes of the chip's mode and reset pins, for sorting timing checks

`timescale 1ns/1ps

module sdf_pin_events (
  input wire test_mode,
  input wire scan_en,
  input wire rst_n
);

  // Print the values that a bench sets before time 0 runs, and each change at
  // the pin, before the pad's delay
  initial #0 $display("sdf: pin TEST_MODE %b at 0.000 ns\nsdf: pin SCAN_EN %b at 0.000 ns\nsdf: pin RST_N %b at 0.000 ns",
                      test_mode, scan_en, rst_n);
  always @(test_mode) $display("sdf: pin TEST_MODE %b at %0.3f ns", test_mode, $realtime);
  always @(scan_en) $display("sdf: pin SCAN_EN %b at %0.3f ns", scan_en, $realtime);
  always @(rst_n) $display("sdf: pin RST_N %b at %0.3f ns", rst_n, $realtime);

endmodule

bind osoyoos_corr sdf_pin_events u_sdf_pin_events (
  .test_mode(TEST_MODE),
  .scan_en(SCAN_EN),
  .rst_n(RST_N)
);
