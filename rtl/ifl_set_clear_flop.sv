// Flip-flop with asynchronous set and clear

module ifl_set_clear_flop (
  input  logic clk,
  input  logic set_n,
  input  logic clear_n,
  output logic q
);

  // Instantiate the library's only cell with both controls. It is a scan
  // cell, so synthesis does not infer it; its scan input stays off.
  sg13g2_sdfbbp_1 u_flop (
    .CLK    (clk),
    .D      (q),
    .SCD    (1'b0),
    .SCE    (1'b0),
    .SET_B  (set_n),
    .RESET_B(clear_n),
    .Q      (q),
    .Q_N    ()
  );

endmodule
