// Input pad

module ifl_pad_in (
  inout  wire  pad,
  output logic core
);

  sg13g2_IOPadIn u_pad (
    .pad(pad),
    .p2c(core)
  );

endmodule
