// Input delay line

module ifl_delay_line #(
  parameter int STAGES = 2
) (
  input  logic a,
  output logic y
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    sg13g2_dlygate4sd3_1 u_delay (
      .A(tap[stage]),
      .X(tap[stage+1])
    );
  end

  assign y = tap[STAGES];

endmodule
