// GF(2^8) arithmetic for the Reed-Solomon decoder

package ifl_rs_gf_pkg;

  localparam logic [7:0] FIELD_POLY_LOW = 8'h1D;

  // Multiply by alpha
  function automatic logic [7:0] gf_xtime(input logic [7:0] value);
    logic [7:0] result;
    result = {value[6:0], 1'b0};
    if (value[7]) begin
      result = result ^ FIELD_POLY_LOW;
    end
    return result;
  endfunction

  // Multiply two field elements
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = a;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (shifted & {8{b[i]}});
      shifted = gf_xtime(shifted);
    end
    return product;
  endfunction

  // Return alpha to a constant power
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < (exponent % 255); i++) begin
      result = gf_xtime(result);
    end
    return result;
  endfunction

  // Square, a linear map over the bits
  function automatic logic [7:0] gf_square(input logic [7:0] value);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        result = result ^ gf_alpha_power(2 * i);
      end
    end
    return result;
  endfunction

endpackage
