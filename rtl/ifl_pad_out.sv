// Output pad, 16 mA

module ifl_pad_out (
  inout  wire  pad,
  input  logic core
);

  sg13g2_IOPadOut16mA u_pad (
    .pad(pad),
    .c2p(core)
  );

endmodule
