// Key-equation solver processing element

module ifl_rs_pe
  import ifl_rs_gf_pkg::*;
(
  input  logic [7:0] delta_next,
  input  logic [7:0] theta,
  input  logic [7:0] discrepancy,
  input  logic [7:0] gamma,
  input  logic       swap,
  output logic [7:0] delta_new,
  output logic [7:0] theta_new
);

  assign delta_new = gf_mul(gamma, delta_next) ^ gf_mul(discrepancy, theta);
  assign theta_new = swap ? delta_next : theta;

endmodule
