// Pad cell models for simulation

// Each outside pin takes the direction in which the chip uses it. The kit's models declare it inout, and a flat
// netlist that joins a top-level input port to an inout pin does not build in the simulator (ASSIGNIN).
module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  input  pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout  iovdd;
  inout  iovss;
  inout  vdd;
  inout  vss;
  output pad;
  input  c2p;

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

module sg13g2_Corner (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler400 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler1000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler2000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule

module sg13g2_Filler4000 (iovdd, iovss, vdd, vss);
  inout iovdd;
  inout iovss;
  inout vdd;
  inout vss;
endmodule
