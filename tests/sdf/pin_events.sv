// Changes of the chip's mode and reset pins, for sorting timing checks

`timescale 1ns/1ps

module sdf_pin_events (
  input wire test_mode,
  input wire scan_en,
  input wire rst_n
);

  // Open the file of reset intervals that the flops' watchers write
  integer reset_file;
  string reset_path;
  integer watchers = 0;

  initial begin
    if (!$value$plusargs("sdf_resets=%s", reset_path))
      $fatal(1, "sdf: no +sdf_resets file for the flops' reset intervals");
    reset_file = $fopen(reset_path, "w");
    if (reset_file == 0)
      $fatal(1, "sdf: cannot open %s", reset_path);
  end

  // Count the watchers, so that a run without resets still shows they ran
  final $fdisplay(reset_file, "watchers %0d", watchers);

  // Print the values that a bench sets before time 0 runs, and each change at
  // the pin, before the pad's delay
  initial #0 $display("sdf: pin TEST_MODE %b at 0.000 ns\nsdf: pin SCAN_EN %b at 0.000 ns\nsdf: pin RST_N %b at 0.000 ns",
                      test_mode, scan_en, rst_n);
  always @(test_mode) $display("sdf: pin TEST_MODE %b at %0.3f ns", test_mode, $realtime);
  always @(scan_en) $display("sdf: pin SCAN_EN %b at %0.3f ns", scan_en, $realtime);
  always @(rst_n) $display("sdf: pin RST_N %b at %0.3f ns", rst_n, $realtime);

endmodule

// Intervals in which a flop's RESET_B pin is 0
// A flop held by its reset ignores its clock, so a setup or hold check at such
// an edge cannot change its state. The kit's flop models check setup and hold
// whatever RESET_B holds, and the asynchronous assertion of a reset, which
// static timing does not follow through clear arcs, moves data at any time.
module sdf_reset_watch (
  input wire reset_b
);

  realtime fell;
  bit low = 0;

  initial u_sdf_pin_events.watchers++;

  always @(reset_b) begin
    if (reset_b === 1'b0 && !low) begin
      low = 1;
      fell = $realtime;
    end else if (reset_b !== 1'b0 && low) begin
      low = 0;
      $fdisplay(u_sdf_pin_events.reset_file, "reset %m %0.3f %0.3f", fell, $realtime);
    end
  end

  final if (low) $fdisplay(u_sdf_pin_events.reset_file, "reset %m %0.3f end", fell);

endmodule

bind osoyoos_corr sdf_pin_events u_sdf_pin_events (
  .test_mode(TEST_MODE),
  .scan_en(SCAN_EN),
  .rst_n(RST_N)
);

// Watch every flop of the kit with a reset pin
bind sg13g2_dfrbp_1 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbp_2 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbpq_1 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbpq_2 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_1 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_2 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbpq_1 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbpq_2 sdf_reset_watch u_sdf_reset_watch (.reset_b(RESET_B));
