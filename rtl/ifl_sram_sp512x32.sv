// Single-port 512x32 SRAM with read capture register

module ifl_sram_sp512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable = 1'b0,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        capture_clock;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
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
    end else begin
      read_pending <= enable & ~write;
    end
  end

  // The gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
  // and would load the reset value only at a clock edge.
  ifl_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_pending | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
