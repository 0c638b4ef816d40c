// Reed-Solomon RS(255,239) encoder

module ifl_rs_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_sof,
  input  logic       in_cw_start,
  input  logic       in_cw_last,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_sof
);

  // Generator coefficients g0..g15 of prod (x - alpha^i), i = 0..15
  localparam logic [7:0] GENERATOR [16] = '{
    8'h3B, 8'h24, 8'h32, 8'h62, 8'hE5, 8'h29, 8'h41, 8'hA3,
    8'h08, 8'h1E, 8'hD1, 8'h44, 8'hBD, 8'h68, 8'h0D, 8'h3B
  };

  // Multiply in GF(2^8) with x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] parity [16];
  logic [7:0] top_parity;
  logic [7:0] feedback;
  logic [4:0] parity_left;
  logic       parity_active;

  // Start each codeword from a cleared register
  assign top_parity = in_cw_start ? 8'd0 : parity[15];
  assign feedback   = in_byte ^ top_parity;

  // Divide by the generator, one data byte a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 16; stage++) begin
        parity[stage] <= 8'd0;
      end
    end else if (in_valid) begin
      parity[0] <= gf_multiply(feedback, GENERATOR[0]);
      for (int stage = 1; stage < 16; stage++) begin
        parity[stage] <= (in_cw_start ? 8'd0 : parity[stage-1]) ^ gf_multiply(feedback, GENERATOR[stage]);
      end
    end else if (parity_active) begin
      parity[0] <= 8'd0;
      for (int stage = 1; stage < 16; stage++) begin
        parity[stage] <= parity[stage-1];
      end
    end
  end

  // Count the parity bytes after the last data byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_left <= 5'd0;
    end else if (in_valid & in_cw_last) begin
      parity_left <= 5'd16;
    end else if (parity_active) begin
      parity_left <= parity_left - 5'd1;
    end
  end

  assign parity_active = (parity_left != 5'd0);

  // Pass data bytes through, then shift out the parity
  assign out_valid = in_valid | parity_active;
  assign out_byte  = in_valid ? in_byte : parity[15];
  assign out_sof   = in_valid & in_sof;

endmodule
