// Behavioural pad cells for simulation

`timescale 1ns/1ps

// Declare the input pad's pad pin an input. The kit's model makes it inout, and
// the simulator rejects that wherever a netlist ties the pin straight to a
// top-level input, as the synthesized and mutated netlists do.
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  input pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
