// Dual-clock sample FIFO

module ifl_sample_fifo #(
  parameter bit GATED_CAPTURE = 1'b1
) (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [23:0] wr_data,
  output logic        wr_ready,
  output logic        wr_full,
  output logic [8:0]  wr_fill,
  output logic        wr_overflow,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        test_enable = 1'b0,
  input  logic        rd_start,
  input  logic        rd_en,
  output logic [23:0] rd_data,
  output logic        rd_valid,
  output logic        rd_ready,
  output logic        rd_empty,
  output logic [8:0]  rd_fill,
  output logic        rd_underflow
);

  // Convert a Gray-coded pointer to binary
  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  logic        both_rst_n;
  logic        rd_alive_wr;
  logic        wr_alive_rd;
  logic        rd_start_wr;

  logic [8:0]  wr_pointer;
  logic [8:0]  wr_pointer_next;
  logic [8:0]  wr_pointer_gray;
  logic [8:0]  rd_pointer_gray_wr;
  logic [8:0]  rd_pointer_wr;
  logic [8:0]  wr_fill_next;
  logic        write_accept;

  logic [8:0]  rd_pointer;
  logic [8:0]  rd_pointer_next;
  logic [8:0]  rd_pointer_gray;
  logic [8:0]  wr_pointer_gray_rd;
  logic [8:0]  wr_pointer_rd;
  logic [8:0]  rd_fill_next;
  logic        read_accept;
  logic        read_request;

  logic        read_stage1;
  logic        read_real_stage1;
  logic        read_real;
  logic [31:0] ram_rd_data;

  // Clear both sides at once while either reset is active. Each side is
  // then held clear until the other side's release has passed its
  // synchronizer, so the asynchronous release meets registers whose data
  // already equal their reset values.
  assign both_rst_n = wr_rst_n & rd_rst_n;

  // Pass each side's reset into the other side
  ifl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_rd_reset_to_wr (
    .clk  (wr_clk),
    .rst_n(rd_rst_n),
    .d    (1'b1),
    .q    (rd_alive_wr)
  );

  ifl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_wr_reset_to_rd (
    .clk  (rd_clk),
    .rst_n(wr_rst_n),
    .d    (1'b1),
    .q    (wr_alive_rd)
  );

  // Pass the reader's start into the write side. The write side accepts
  // nothing until it arrives, so that a reader that begins at a fixed point
  // of its own schedule finds the FIFO at the fill it planned for.
  ifl_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_rd_start_to_wr (
    .clk  (wr_clk),
    .rst_n(both_rst_n),
    .d    (rd_start),
    .q    (rd_start_wr)
  );

  // Synchronize the Gray pointers
  ifl_sync #(
    .WIDTH      (9),
    .RESET_VALUE(9'd0)
  ) u_rd_pointer_sync (
    .clk  (wr_clk),
    .rst_n(both_rst_n),
    .d    (rd_pointer_gray),
    .q    (rd_pointer_gray_wr)
  );

  ifl_sync #(
    .WIDTH      (9),
    .RESET_VALUE(9'd0)
  ) u_wr_pointer_sync (
    .clk  (rd_clk),
    .rst_n(both_rst_n),
    .d    (wr_pointer_gray),
    .q    (wr_pointer_gray_rd)
  );

  // Write side
  assign rd_pointer_wr   = rd_alive_wr ? gray_to_binary(rd_pointer_gray_wr) : 9'd0;
  assign write_accept    = wr_en & wr_ready & ~wr_full;
  assign wr_pointer_next = wr_pointer + {8'd0, write_accept};
  assign wr_fill_next    = wr_pointer_next - rd_pointer_wr;

  always_ff @(posedge wr_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      wr_ready        <= 1'b0;
      wr_pointer      <= 9'd0;
      wr_pointer_gray <= 9'd0;
      wr_fill         <= 9'd0;
      wr_full         <= 1'b0;
      wr_overflow     <= 1'b0;
    end else if (!rd_alive_wr) begin
      wr_ready        <= 1'b0;
      wr_pointer      <= 9'd0;
      wr_pointer_gray <= 9'd0;
      wr_fill         <= 9'd0;
      wr_full         <= 1'b0;
      wr_overflow     <= 1'b0;
    end else begin
      wr_ready        <= rd_start_wr;
      wr_pointer      <= wr_pointer_next;
      wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
      wr_fill         <= wr_fill_next;
      wr_full         <= wr_fill_next[8];
      wr_overflow     <= wr_en & wr_ready & wr_full;
    end
  end

  // Sample memory. Its read data register is reset by the read side only,
  // so that a read taken before a reset of the write side still returns
  // its word whole.
  ifl_sram_tp256x32 #(
    .GATED_CAPTURE(GATED_CAPTURE)
  ) u_ram (
    .wr_clk     (wr_clk),
    .wr_enable  (write_accept),
    .wr_addr    (wr_pointer[7:0]),
    .wr_data    ({8'd0, wr_data}),
    .rd_clk     (rd_clk),
    .rd_rst_n   (rd_rst_n),
    .test_enable(test_enable),
    .rd_enable  (read_accept),
    .rd_addr    (rd_pointer[7:0]),
    .rd_data    (ram_rd_data)
  );

  // Read side
  assign wr_pointer_rd   = wr_alive_rd ? gray_to_binary(wr_pointer_gray_rd) : 9'd0;
  assign read_request    = rd_en & rd_ready;
  assign read_accept     = read_request & ~rd_empty;
  assign rd_pointer_next = rd_pointer + {8'd0, read_accept};
  assign rd_fill_next    = wr_pointer_rd - rd_pointer_next;

  always_ff @(posedge rd_clk or negedge both_rst_n) begin
    if (!both_rst_n) begin
      rd_ready        <= 1'b0;
      rd_pointer      <= 9'd0;
      rd_pointer_gray <= 9'd0;
      rd_fill         <= 9'd0;
      rd_empty        <= 1'b1;
      rd_underflow    <= 1'b0;
    end else if (!wr_alive_rd) begin
      rd_ready        <= 1'b0;
      rd_pointer      <= 9'd0;
      rd_pointer_gray <= 9'd0;
      rd_fill         <= 9'd0;
      rd_empty        <= 1'b1;
      rd_underflow    <= 1'b0;
    end else begin
      rd_ready        <= 1'b1;
      rd_pointer      <= rd_pointer_next;
      rd_pointer_gray <= rd_pointer_next ^ (rd_pointer_next >> 1);
      rd_fill         <= rd_fill_next;
      rd_empty        <= (rd_fill_next == 9'd0);
      rd_underflow    <= read_request & rd_empty;
    end
  end

  // Track each read to the capture register. A read of an empty FIFO
  // still returns a word, which is forced to zero. A reset of the write
  // side stops new reads but lets those already taken finish.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_stage1      <= 1'b0;
      read_real_stage1 <= 1'b0;
      rd_valid         <= 1'b0;
      read_real        <= 1'b0;
    end else begin
      read_stage1      <= read_request;
      read_real_stage1 <= read_accept;
      rd_valid         <= read_stage1;
      if (read_stage1) begin
        read_real <= read_real_stage1;
      end
    end
  end

  assign rd_data = read_real ? ram_rd_data[23:0] : 24'd0;

endmodule
