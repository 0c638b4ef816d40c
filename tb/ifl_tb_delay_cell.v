// Delay cell model for simulation

`timescale 1ns/1ps

// Replaces the kit's zero-delay model of the delay gate, so that the ADC
// input delay line holds data past the clock edge as it does in silicon.
// 0.33 ns a stage is the fast-corner delay at a light load.
module sg13g2_dlygate4sd3_1 (
  output X,
  input  A
);

  assign #0.33 X = A;

endmodule
