// Reed-Solomon syndrome calculator

module ifl_rs_syndrome
  import ifl_rs_gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [7:0]       in_byte,
  input  logic             in_sof,
  input  logic             in_cw_start,
  output logic             syndrome_valid,
  output logic             syndrome_sof,
  output logic [15:0][7:0] syndrome
);

  logic [7:0] position;
  logic       collecting;
  logic       last_byte;

  assign last_byte = in_valid & collecting & ~in_cw_start & (position == 8'd254);

  // Track the byte position in the codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= '0;
      collecting     <= 1'b0;
      syndrome_sof   <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= last_byte;
      if (in_valid & in_cw_start) begin
        position     <= 8'd1;
        collecting   <= 1'b1;
        syndrome_sof <= in_sof;
      end else if (in_valid & collecting) begin
        position <= position + 8'd1;
        if (last_byte) begin
          collecting <= 1'b0;
        end
      end else begin
        collecting <= 1'b0;
      end
    end
  end

  // Evaluate r(alpha^i) by Horner's rule, one byte a cycle
  for (genvar i = 0; i < 16; i++) begin : g_root
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        syndrome[i] <= '0;
      end else if (in_valid & in_cw_start) begin
        syndrome[i] <= in_byte;
      end else if (in_valid & collecting) begin
        syndrome[i] <= gf_mul(syndrome[i], gf_alpha_power(i)) ^ in_byte;
      end
    end
  end

endmodule
