// Single-port 256x32 SRAM with read capture register

module ifl_sram_sp256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write),
    .A_REN      (enable & ~write),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // Capture read data next to the macro one cycle after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      rdata        <= '0;
    end else begin
      read_pending <= enable & ~write;
      if (read_pending) begin
        rdata <= macro_dout;
      end
    end
  end

endmodule
