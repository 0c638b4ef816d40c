// Reed-Solomon decoder partition

module ifl_rsdec #(
  parameter int PE_COUNT = 25
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_sof,
  input  logic       in_cw_start,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_sof,
  output logic       out_cw_start,
  output logic       cw_done,
  output logic [3:0] cw_error_count,
  output logic       cw_uncorrectable,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       scan_en,
  input  logic       test_mode
);

  localparam int FOLD = (25 + PE_COUNT - 1) / PE_COUNT;
  localparam int LATENCY = 517 + 16 * FOLD;
  localparam int BUFFER_DELAY = LATENCY - 2;
  localparam logic [1:0] WRITE_PHASE = 2'd0;
  localparam logic [1:0] READ_PHASE = 2'((BUFFER_DELAY - 2) % 4);
  localparam logic [9:0] READ_OFFSET = 10'((1024 + 2 - BUFFER_DELAY) % 1024);
  localparam logic [9:0] LANE_OFFSET = 10'((1024 - BUFFER_DELAY) % 1024);

  // Partition input register
  logic       input_valid;
  logic [7:0] input_byte;
  logic       input_sof;
  logic       input_cw_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      input_byte     <= '0;
      input_sof      <= 1'b0;
      input_cw_start <= 1'b0;
    end else begin
      input_valid    <= in_valid & enable;
      input_byte     <= in_byte;
      input_sof      <= in_valid & enable & in_sof;
      input_cw_start <= in_valid & enable & in_cw_start;
    end
  end

  // Byte slot counter, free running so that every byte sees the same delay
  logic [9:0] slot;
  logic [9:0] read_slot;
  logic [9:0] lane_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 10'd1;
    end
  end

  assign read_slot = slot + READ_OFFSET;
  assign lane_slot = slot + LANE_OFFSET;

  // Pack four bytes into a buffer word
  logic [3:0][7:0] pack_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_word <= '0;
    end else begin
      pack_word[slot[1:0]] <= input_byte;
    end
  end

  // Codeword buffer, one write and one read every four cycles
  logic        buffer_enable;
  logic        buffer_write;
  logic [7:0]  buffer_addr;
  logic [31:0] buffer_rdata;

  always_comb begin
    buffer_enable = 1'b0;
    buffer_write = 1'b0;
    buffer_addr = '0;
    if (slot[1:0] == WRITE_PHASE) begin
      buffer_enable = 1'b1;
      buffer_write = 1'b1;
      buffer_addr = slot[9:2] - 8'd1;
    end else if (slot[1:0] == READ_PHASE) begin
      buffer_enable = 1'b1;
      buffer_addr = read_slot[9:2];
    end
  end

  ifl_sram_sp256x32 u_buffer (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(buffer_enable),
    .write (buffer_write),
    .addr  (buffer_addr),
    .wdata (pack_word),
    .rdata (buffer_rdata)
  );

  // Read-side byte register
  logic [7:0] read_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_byte <= '0;
    end else begin
      read_byte <= buffer_rdata[8 * lane_slot[1:0] +: 8];
    end
  end

  // Syndromes
  logic             syndrome_valid;
  logic             syndrome_sof;
  logic [15:0][7:0] syndrome;

  ifl_rs_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (input_valid),
    .in_byte       (input_byte),
    .in_sof        (input_sof),
    .in_cw_start   (input_cw_start),
    .syndrome_valid(syndrome_valid),
    .syndrome_sof  (syndrome_sof),
    .syndrome      (syndrome)
  );

  // Key-equation solver on its own gated clock
  logic            kes_clk;
  logic            kes_busy;
  logic            kes_done;
  logic            kes_done_sof;
  logic [8:0][7:0] lambda;
  logic [4:0]      locator_length;
  logic [7:0][7:0] omega;

  ifl_clock_gate u_kes_gate (
    .clk        (clk),
    .enable     (syndrome_valid | kes_busy | kes_done),
    .test_enable(scan_en),
    .clk_gated  (kes_clk)
  );

  ifl_rs_kes #(
    .PE_COUNT(PE_COUNT)
  ) u_kes (
    .clk      (kes_clk),
    .rst_n    (rst_n),
    .start    (syndrome_valid),
    .start_sof(syndrome_sof),
    .syndrome (syndrome),
    .busy     (kes_busy),
    .done     (kes_done),
    .done_sof (kes_done_sof),
    .lambda   (lambda),
    .locator_length(locator_length),
    .omega    (omega)
  );

  // Chien search and Forney on its own gated clock
  logic       chien_clk;
  logic       chien_busy;
  logic [7:0] error_value;
  logic       error_first;
  logic       error_sof;
  logic       error_data;
  logic       error_last_data;
  logic [3:0] error_count;
  logic       uncorrectable;

  ifl_clock_gate u_chien_gate (
    .clk        (clk),
    .enable     (kes_done | chien_busy),
    .test_enable(scan_en),
    .clk_gated  (chien_clk)
  );

  ifl_rs_chien_forney u_chien (
    .clk            (chien_clk),
    .rst_n          (rst_n),
    .start          (kes_done),
    .start_sof      (kes_done_sof),
    .lambda         (lambda),
    .locator_length (locator_length),
    .omega          (omega),
    .busy           (chien_busy),
    .error_value    (error_value),
    .error_first    (error_first),
    .error_sof      (error_sof),
    .error_data     (error_data),
    .error_last_data(error_last_data),
    .error_count    (error_count),
    .uncorrectable  (uncorrectable)
  );

  // Corrected byte register and codeword status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_byte         <= '0;
      out_sof          <= 1'b0;
      out_cw_start     <= 1'b0;
      cw_done          <= 1'b0;
      cw_error_count   <= '0;
      cw_uncorrectable <= 1'b0;
    end else begin
      out_valid    <= error_data;
      out_byte     <= read_byte ^ error_value;
      out_sof      <= error_sof;
      out_cw_start <= error_first;
      cw_done      <= error_last_data;
      if (error_last_data) begin
        cw_error_count   <= error_count;
        cw_uncorrectable <= uncorrectable;
      end
    end
  end

  assign scan_out = 4'b0000;

endmodule
