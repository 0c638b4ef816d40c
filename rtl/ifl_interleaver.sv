// Frame interleaver and deinterleaver

module ifl_interleaver #(
  parameter bit DEINTERLEAVE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_sof,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_sof
);

  localparam logic [10:0] LAST_BYTE = 11'd2039;
  localparam logic [8:0]  LAST_WORD = 9'd509;

  // The read order walks the other order's inner counter first. Line byte n
  // holds codeword n mod 8, byte n div 8.
  localparam logic [7:0]  INNER_LAST = DEINTERLEAVE ? 8'd254 : 8'd7;
  localparam logic [7:0]  OUTER_LAST = DEINTERLEAVE ? 8'd7 : 8'd254;
  localparam logic [10:0] STEP       = DEINTERLEAVE ? 11'd8 : 11'd255;

  logic        write_open;
  logic [10:0] write_count;
  logic [31:0] pack;
  logic [1:0]  write_lane;
  logic        write_pending;
  logic [8:0]  write_address;
  logic        write_bank;
  logic        write_done;

  logic        read_run;
  logic        read_bank;
  logic [7:0]  read_inner;
  logic [7:0]  read_outer;
  logic [10:0] read_source;
  logic        read_first;
  logic        read_last;

  logic        stage1_valid;
  logic        stage1_sof;
  logic        stage1_bank;
  logic [1:0]  stage1_lane;
  logic        stage2_valid;
  logic        stage2_sof;
  logic        stage2_bank;
  logic [1:0]  stage2_lane;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] bank_read_data [2];
  logic [31:0] read_word;

  // Pack four bytes a word in arrival order
  // Each lane is written by its own constant part-select. The simulator of the mutant check misreads a part-select
  // with a variable base as written into lane 0.
  assign write_lane = in_sof ? 2'd0 : write_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open    <= 1'b0;
      write_count   <= 11'd0;
      pack          <= 32'd0;
      write_pending <= 1'b0;
      write_address <= 9'd0;
    end else begin
      write_pending <= 1'b0;
      if (in_valid & (in_sof | write_open)) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_lane == 2'(lane)) begin
            pack[lane * 8 +: 8] <= in_byte;
          end
        end
        write_open    <= in_sof | (write_count != LAST_BYTE);
        write_count   <= in_sof ? 11'd1 : write_count + 11'd1;
        write_pending <= ~in_sof & (write_count[1:0] == 2'd3);
        write_address <= write_count[10:2];
      end
    end
  end

  assign write_done = write_pending & (write_address == LAST_WORD);

  // Swap banks when a frame is complete and start reading it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
    end else if (write_done) begin
      write_bank <= ~write_bank;
      read_bank  <= write_bank;
    end
  end

  // Step the read address through the other order
  assign read_last = (read_inner == INNER_LAST) & (read_outer == OUTER_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run    <= 1'b0;
      read_first  <= 1'b0;
      read_inner  <= 8'd0;
      read_outer  <= 8'd0;
      read_source <= 11'd0;
    end else if (write_done) begin
      read_run    <= 1'b1;
      read_first  <= 1'b1;
      read_inner  <= 8'd0;
      read_outer  <= 8'd0;
      read_source <= 11'd0;
    end else if (read_run) begin
      read_first <= 1'b0;
      if (read_last) begin
        read_run <= 1'b0;
      end
      if (read_inner == INNER_LAST) begin
        read_inner  <= 8'd0;
        read_outer  <= read_outer + 8'd1;
        read_source <= {3'd0, read_outer} + 11'd1;
      end else begin
        read_inner  <= read_inner + 8'd1;
        read_source <= read_source + STEP;
      end
    end
  end

  // Drive the banks. The write bank only writes and the read bank only reads.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign bank_write[bank]   = write_pending & (write_bank == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | (read_run & (read_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? write_address : read_source[10:2];
  end

  ifl_sram_sp512x32 u_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(bank_enable[0]),
    .write (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (pack),
    .rdata (bank_read_data[0])
  );

  ifl_sram_sp512x32 u_bank1 (
    .clk   (clk),
    .rst_n (rst_n),
    .enable(bank_enable[1]),
    .write (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (pack),
    .rdata (bank_read_data[1])
  );

  // Follow each read to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_sof   <= 1'b0;
      stage1_bank  <= 1'b0;
      stage1_lane  <= 2'd0;
      stage2_valid <= 1'b0;
      stage2_sof   <= 1'b0;
      stage2_bank  <= 1'b0;
      stage2_lane  <= 2'd0;
    end else begin
      stage1_valid <= read_run;
      stage1_sof   <= read_run & read_first;
      stage1_bank  <= read_bank;
      stage1_lane  <= read_source[1:0];
      stage2_valid <= stage1_valid;
      stage2_sof   <= stage1_sof;
      stage2_bank  <= stage1_bank;
      stage2_lane  <= stage1_lane;
    end
  end

  // Select the byte into the output register
  assign read_word = bank_read_data[stage2_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_byte  <= 8'd0;
      out_sof   <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      out_byte  <= stage2_valid ? read_word[{stage2_lane, 3'd0} +: 8] : 8'd0;
      out_sof   <= stage2_sof;
    end
  end

`ifndef SYNTHESIS
  // Check that the bank being read is never written
  assert property (@(posedge clk) disable iff (!rst_n)
    (write_pending & read_run) |-> (write_bank != read_bank))
    else $error("write into the bank being read");
`endif

endmodule
