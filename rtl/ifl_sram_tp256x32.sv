// Two-port 256x32 SRAM, write on port A and read on port B, with read capture register

module ifl_sram_tp256x32 (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_enable,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        read_pending;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (wr_clk),
    .A_MEN      (wr_enable),
    .A_WEN      (wr_enable),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (rd_clk),
    .B_MEN      (rd_enable),
    .B_WEN      (1'b0),
    .B_REN      (rd_enable),
    .B_ADDR     (rd_addr),
    .B_DIN      ('0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_dout),
    .B_BM       ('0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

  // Capture read data next to the macro one cycle after the read
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pending <= 1'b0;
      rd_data      <= '0;
    end else begin
      read_pending <= rd_enable;
      if (read_pending) begin
        rd_data <= macro_dout;
      end
    end
  end

endmodule
