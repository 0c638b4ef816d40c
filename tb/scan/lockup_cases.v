// Lockup latch cases for the scan chain tracer

// Rising-edge, latch open while the clock is low, falling-edge, rising-edge: three bits
module lockup_pass (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_n, first_q, latch_q, second_q;

  sg13g2_inv_1 clock_invert (.A(clk), .Y(clk_n));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(first_q));
  sg13g2_dllrq_1 lockup (.D(first_q), .GATE_N(clk), .RESET_B(1'b1), .Q(latch_q));
  sg13g2_sdfrbpq_1 second (.CLK(clk_n), .D(1'b0), .RESET_B(1'b1), .SCD(latch_q), .SCE(1'b1), .Q(second_q));
  sg13g2_sdfrbpq_1 third (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(second_q), .SCE(1'b1), .Q(scan_out[0]));
endmodule

// The same chain without its latch: the falling-edge flip-flop takes the bit of the one before in the same cycle
module lockup_missing (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_n, first_q, second_q;

  sg13g2_inv_1 clock_invert (.A(clk), .Y(clk_n));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(first_q));
  sg13g2_sdfrbpq_1 second (.CLK(clk_n), .D(1'b0), .RESET_B(1'b1), .SCD(first_q), .SCE(1'b1), .Q(second_q));
  sg13g2_sdfrbpq_1 third (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(second_q), .SCE(1'b1), .Q(scan_out[0]));
endmodule

// A latch open while the clock is high passes the new bit before the falling edge and cures nothing
module lockup_open_high (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_n, first_q, latch_q, second_q;

  sg13g2_inv_1 clock_invert (.A(clk), .Y(clk_n));
  sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(first_q));
  sg13g2_dlhq_1 lockup (.D(first_q), .GATE(clk), .Q(latch_q));
  sg13g2_sdfrbpq_1 second (.CLK(clk_n), .D(1'b0), .RESET_B(1'b1), .SCD(latch_q), .SCE(1'b1), .Q(second_q));
  sg13g2_sdfrbpq_1 third (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(second_q), .SCE(1'b1), .Q(scan_out[0]));
endmodule

// A latch open while the clock is high behind a falling-edge flip-flop holds a bit of its own: three bits
module lockup_extra_bit (clk, scan_in, scan_out);
  input clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_n, first_q, latch_q;

  sg13g2_inv_1 clock_invert (.A(clk), .Y(clk_n));
  sg13g2_sdfrbpq_1 first (.CLK(clk_n), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(first_q));
  sg13g2_dlhq_1 lockup (.D(first_q), .GATE(clk), .Q(latch_q));
  sg13g2_sdfrbpq_1 second (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(latch_q), .SCE(1'b1), .Q(scan_out[0]));
endmodule
