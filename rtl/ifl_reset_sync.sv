// Reset synchronizer with test bypass

module ifl_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the reset pin straight through in test mode, so that no shifted
  // pattern can clear a register while the chains shift.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_n_in),
    .S (test_mode),
    .X (rst_n_out)
  );

endmodule
