// Clock OR gate for the divide-by-three output

module ifl_clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  sg13g2_or2_1 u_or (
    .A(a),
    .B(b),
    .X(y)
  );

endmodule
