# Raise the clock-to-output delay of one flop in lane 1's chain past the 40 ns shift period
/(INSTANCE u_core\\\.u_lane1\.u_sequencer\\\.wait_q\\\[1\\\]\\\$_DFF_PN0_)/,/(TIMINGCHECK/ s/(IOPATH CLK Q ([0-9.:]*) ([0-9.:]*))/(IOPATH CLK Q (45.0:45.0:45.0) (45.0:45.0:45.0))/
