// Double data rate output multiplexer

module ifl_ddr_out (
  input  logic clk,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);

  // Select with the clock itself. d_rise must come from a falling-edge
  // register and d_fall from a rising-edge register, so that the selected
  // input is stable when the select changes.
  sg13g2_mux2_1 u_mux (
    .A0(d_fall),
    .A1(d_rise),
    .S (clk),
    .X (q)
  );

endmodule
