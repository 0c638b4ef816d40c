// Frame interleaver and deinterleaver

module ifl_interleaver #(
  parameter bit DEINTERLEAVE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable = 1'b0,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_sof,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_sof
);

  // A bank holds each codeword in 64 words of its own, four bytes a word in codeword order. Word 63 holds bytes
  // 252 to 254, and its top lane is unused.
  localparam logic [2:0] LAST_CODEWORD = 3'd7;
  localparam logic [7:0] LAST_BYTE     = 8'd254;

  logic       write_open;
  logic [2:0] write_codeword;
  logic [7:0] write_byte;
  logic [2:0] next_codeword;
  logic [7:0] next_byte;
  logic       write_accept;
  logic [1:0] write_lane;
  logic       write_word_end;
  logic       write_frame_end;
  logic [31:0] pack;
  logic       write_pending;
  logic [8:0] write_address;
  logic       write_done;
  logic       write_bank;

  logic       read_run;
  logic       read_first;
  logic       read_bank;
  logic [2:0] read_codeword;
  logic [7:0] read_byte;
  logic       read_last;
  logic       read_word;

  logic       stage1_valid;
  logic       stage1_sof;
  logic       stage1_bank;
  logic [1:0] stage1_lane;
  logic [2:0] stage1_codeword;
  logic       stage2_valid;
  logic       stage2_sof;
  logic       stage2_bank;
  logic [1:0] stage2_lane;
  logic [2:0] stage2_codeword;

  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] bank_read_data [2];
  logic [31:0] read_data;
  logic [7:0]  selected_byte;

  // Place the incoming byte
  // The interleaver takes codeword order, so the byte count runs first. The deinterleaver takes line order, so the
  // codeword count runs first.
  assign write_codeword  = in_sof ? 3'd0 : next_codeword;
  assign write_byte      = in_sof ? 8'd0 : next_byte;
  assign write_accept    = in_valid & (in_sof | write_open);
  assign write_lane      = write_byte[1:0];
  assign write_word_end  = (write_lane == 2'd3) | (write_byte == LAST_BYTE);
  assign write_frame_end = (write_codeword == LAST_CODEWORD) & (write_byte == LAST_BYTE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open    <= 1'b0;
      next_codeword <= 3'd0;
      next_byte     <= 8'd0;
    end else if (write_accept) begin
      write_open <= ~write_frame_end;
      if (DEINTERLEAVE) begin
        next_codeword <= write_codeword + 3'd1;
        next_byte     <= (write_codeword == LAST_CODEWORD) ? write_byte + 8'd1 : write_byte;
      end else begin
        next_codeword <= (write_byte == LAST_BYTE) ? write_codeword + 3'd1 : write_codeword;
        next_byte     <= (write_byte == LAST_BYTE) ? 8'd0 : write_byte + 8'd1;
      end
    end
  end

  // Assemble each word before its one write
  if (DEINTERLEAVE) begin : g_gather
    // Line order brings a word's bytes eight cycles apart, so each codeword gathers its first bytes in a slot of
    // its own until the last one arrives.
    logic [23:0] gather [8];
    logic [7:0]  gather_clock;
    logic        pack_clock;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      ifl_clock_gate u_gate (
        .clk        (clk),
        .enable     (write_accept & ~write_word_end & (write_codeword == 3'(slot))),
        .test_enable(test_enable),
        .clk_gated  (gather_clock[slot])
      );

      always_ff @(posedge gather_clock[slot] or negedge rst_n) begin
        if (!rst_n) begin
          gather[slot] <= '0;
        end else begin
          gather[slot] <= {in_byte, gather[slot][23:8]};
        end
      end
    end

    // Clock the word register only at each word's last byte
    // The gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
    // and would load the reset value only at a clock edge.
    ifl_clock_gate u_pack_gate (
      .clk        (clk),
      .enable     ((write_accept & write_word_end) | ~rst_n),
      .test_enable(test_enable),
      .clk_gated  (pack_clock)
    );

    always_ff @(posedge pack_clock or negedge rst_n) begin
      if (!rst_n) begin
        pack <= '0;
      end else if (write_lane == 2'd3) begin
        pack <= {in_byte, gather[write_codeword]};
      end else begin
        pack <= {8'd0, in_byte, gather[write_codeword][23:8]};
      end
    end
  end else begin : g_pack
    // Each lane is written by its own constant part-select. The simulator of the mutant check misreads a
    // part-select with a variable base as written into lane 0.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pack <= '0;
      end else if (write_accept) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_lane == 2'(lane)) begin
            pack[lane * 8 +: 8] <= in_byte;
          end
        end
      end
    end
  end

  // Write each word the cycle after its last byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_address <= 9'd0;
    end else begin
      write_pending <= write_accept & write_word_end;
      if (write_accept & write_word_end) begin
        write_address <= {write_codeword, write_byte[7:2]};
      end
    end
  end

  // Word 511 is the last of a frame in either order
  assign write_done = write_pending & (write_address == 9'd511);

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

  // Step through the other order, reading a word at its first byte
  assign read_last = (read_codeword == LAST_CODEWORD) & (read_byte == LAST_BYTE);
  assign read_word = read_run & (read_byte[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run      <= 1'b0;
      read_first    <= 1'b0;
      read_codeword <= 3'd0;
      read_byte     <= 8'd0;
    end else if (write_done) begin
      read_run      <= 1'b1;
      read_first    <= 1'b1;
      read_codeword <= 3'd0;
      read_byte     <= 8'd0;
    end else if (read_run) begin
      read_first <= 1'b0;
      if (read_last) begin
        read_run <= 1'b0;
      end
      if (DEINTERLEAVE) begin
        read_codeword <= (read_byte == LAST_BYTE) ? read_codeword + 3'd1 : read_codeword;
        read_byte     <= (read_byte == LAST_BYTE) ? 8'd0 : read_byte + 8'd1;
      end else begin
        read_codeword <= read_codeword + 3'd1;
        read_byte     <= (read_codeword == LAST_CODEWORD) ? read_byte + 8'd1 : read_byte;
      end
    end
  end

  // Drive the banks. The write bank only writes and the read bank only reads.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign bank_write[bank]   = write_pending & (write_bank == 1'(bank));
    assign bank_enable[bank]  = bank_write[bank] | (read_word & (read_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? write_address : {read_codeword, read_byte[7:2]};
  end

  ifl_sram_sp512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_address[0]),
    .wdata      (pack),
    .rdata      (bank_read_data[0])
  );

  ifl_sram_sp512x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_address[1]),
    .wdata      (pack),
    .rdata      (bank_read_data[1])
  );

  // Follow each byte to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_sof      <= 1'b0;
      stage1_bank     <= 1'b0;
      stage1_lane     <= 2'd0;
      stage1_codeword <= 3'd0;
      stage2_valid    <= 1'b0;
      stage2_sof      <= 1'b0;
      stage2_bank     <= 1'b0;
      stage2_lane     <= 2'd0;
      stage2_codeword <= 3'd0;
    end else begin
      stage1_valid    <= read_run;
      stage1_sof      <= read_run & read_first;
      stage1_bank     <= read_bank;
      stage1_lane     <= read_byte[1:0];
      stage1_codeword <= read_codeword;
      stage2_valid    <= stage1_valid;
      stage2_sof      <= stage1_sof;
      stage2_bank     <= stage1_bank;
      stage2_lane     <= stage1_lane;
      stage2_codeword <= stage1_codeword;
    end
  end

  assign read_data = bank_read_data[stage2_bank];

  // Take the byte from the word read for it or held since
  if (DEINTERLEAVE) begin : g_direct
    // Codeword order reads a word's bytes in four cycles in a row, and the capture register holds it until the next
    // read.
    assign selected_byte = read_data[{stage2_lane, 3'd0} +: 8];
  end else begin : g_hold
    // Line order reads a word's bytes eight cycles apart, so each codeword keeps the upper three bytes of its last
    // word in a slot of its own.
    logic [23:0] hold [8];
    logic [7:0]  hold_clock;

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      ifl_clock_gate u_gate (
        .clk        (clk),
        .enable     (stage2_valid & (stage2_lane == 2'd0) & (stage2_codeword == 3'(slot))),
        .test_enable(test_enable),
        .clk_gated  (hold_clock[slot])
      );

      always_ff @(posedge hold_clock[slot] or negedge rst_n) begin
        if (!rst_n) begin
          hold[slot] <= '0;
        end else begin
          hold[slot] <= read_data[31:8];
        end
      end
    end

    always_comb begin
      selected_byte = read_data[7:0];
      if (stage2_lane != 2'd0) begin
        selected_byte = hold[stage2_codeword][{stage2_lane - 2'd1, 3'd0} +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_byte  <= 8'd0;
      out_sof   <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
      out_byte  <= stage2_valid ? selected_byte : 8'd0;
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
