// Test multiplexer ahead of an output pad

module ifl_test_mux (
  input  logic func,
  input  logic test,
  input  logic test_mode,
  output logic y
);

  // Instantiate the cell so that every line-out pin, the forwarded clock
  // included, passes through the same kind of cell and keeps its skew.
  sg13g2_mux2_1 u_mux (
    .A0(func),
    .A1(test),
    .S (test_mode),
    .X (y)
  );

endmodule
