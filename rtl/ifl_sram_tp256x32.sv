// Two-port 256x32 SRAM, write on port A and read on port B, with read capture register

module ifl_sram_tp256x32 #(
  parameter bit GATED_CAPTURE = 1'b1
) (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        test_enable = 1'b0,
  input  logic        rd_enable,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout;
  logic        read_pending;
  logic        capture_clock;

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
    end else begin
      read_pending <= rd_enable;
    end
  end

  // Clock the capture register only after a read where reads are sparse
  // The gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
  // and would load the reset value only at a clock edge.
  if (GATED_CAPTURE) begin : g_gated
    ifl_clock_gate u_capture_gate (
      .clk        (rd_clk),
      .enable     (read_pending | ~rd_rst_n),
      .test_enable(test_enable),
      .clk_gated  (capture_clock)
    );
  end else begin : g_free
    assign capture_clock = rd_clk;
  end

  always_ff @(posedge capture_clock or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else if (read_pending) begin
      rd_data <= macro_dout;
    end
  end

endmodule
