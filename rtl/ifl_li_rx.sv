// Line-in receiver

module ifl_li_rx (
  input  logic        clk_li,
  input  logic        rst_n_li,
  input  logic        test_enable = 1'b0,
  input  logic [11:0] li_data,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        slip,
  output logic        rx_valid,
  output logic [7:0]  rx_byte,
  output logic        rx_word_start,
  output logic        fifo_error,
  output logic [4:0]  bit_offset
);

  localparam int DEPTH = 8;
  localparam logic [3:0] START_FILL = 4'd4;
  localparam logic [3:0] OVERFLOW_FILL = 4'd7;

  logic        both_rst_n;

  // Line clock side
  logic [11:0] rise_half;
  logic [11:0] fall_half;
  logic        read_alive_li;
  logic        write_ready;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [23:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;

  // Core clock side
  logic        write_alive_core;
  logic        read_ready;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_pointer_seen;
  logic [3:0]  read_pointer;
  logic [3:0]  fill;
  logic        running;
  logic [1:0]  cadence;
  logic        overflow;
  logic        underflow;
  logic        read_now;
  logic [23:0] current_word;
  logic [23:0] previous_word;
  logic [2:0]  pending;
  logic [4:0]  offset;
  logic [47:0] word_pair;
  logic [5:0]  shift;
  logic [23:0] aligned;
  logic [7:0]  byte_next;

  // Capture bits 11:0 on the rising edge
  always_ff @(posedge clk_li or negedge rst_n_li) begin
    if (!rst_n_li) begin
      rise_half <= '0;
    end else begin
      rise_half <= li_data;
    end
  end

  // Capture bits 23:12 on the falling edge
  always_ff @(negedge clk_li or negedge rst_n_li) begin
    if (!rst_n_li) begin
      fall_half <= '0;
    end else begin
      fall_half <= li_data;
    end
  end

  // Clear both sides of the FIFO at once while either reset is active,
  // because a short reset of one side can end before the other side's
  // synchronizer samples it. Each side is then held clear until the other
  // side's release has passed its synchronizer, so that the release meets
  // registers already at their reset values.
  assign both_rst_n = rst_n_li & rst_n;

  // Pass each side's reset into the other side
  ifl_sync u_read_alive_sync (
    .clk  (clk_li),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (read_alive_li)
  );

  ifl_sync u_write_alive_sync (
    .clk  (clk_core),
    .rst_n(rst_n_li),
    .d    (1'b1),
    .q    (write_alive_core)
  );

  // Write one line word every line clock
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_li or negedge both_rst_n) begin
    if (!both_rst_n) begin
      write_ready <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (!read_alive_li) begin
      write_ready <= 1'b0;
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_ready) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end else begin
      write_ready <= 1'b1;
    end
  end

  // Clock each entry only in the cycle that writes it
  // Each gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
  // and would load the reset value only at a clock edge.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ifl_clock_gate u_gate (
      .clk        (clk_li),
      .enable     ((write_ready & (write_pointer[2:0] == 3'(index))) | ~rst_n_li),
      .test_enable(test_enable),
      .clk_gated  (entry_clock[index])
    );

    always_ff @(posedge entry_clock[index] or negedge rst_n_li) begin
      if (!rst_n_li) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= {fall_half, rise_half};
      end
    end
  end

  // Bring the write pointer into the core clock
  ifl_sync #(
    .WIDTH(4)
  ) u_write_gray_sync (
    .clk  (clk_core),
    .rst_n(both_rst_n),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  always_ff @(posedge clk_core or negedge both_rst_n) begin
    if (!both_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= write_alive_core;
    end
  end

  always_comb begin
    write_pointer_seen[3] = write_gray_core[3];
    write_pointer_seen[2] = write_pointer_seen[3] ^ write_gray_core[2];
    write_pointer_seen[1] = write_pointer_seen[2] ^ write_gray_core[1];
    write_pointer_seen[0] = write_pointer_seen[1] ^ write_gray_core[0];
    if (!read_ready) begin
      write_pointer_seen = '0;
    end
  end

  assign fill = write_pointer_seen - read_pointer;

  // Read one word every third core cycle once four are stored
  always_comb begin
    overflow = read_ready && (fill >= OVERFLOW_FILL);
    underflow = running && (cadence == 2'd0) && (fill == 4'd0);
    read_now = 1'b0;
    if (read_ready && !overflow) begin
      if (running) begin
        read_now = (cadence == 2'd0) && (fill != 4'd0);
      end else begin
        read_now = (fill >= START_FILL);
      end
    end
  end

  // Restart from an empty FIFO after an over- or underflow
  always_ff @(posedge clk_core or negedge both_rst_n) begin
    if (!both_rst_n) begin
      running <= 1'b0;
      cadence <= '0;
      read_pointer <= '0;
    end else if (!read_ready) begin
      running <= 1'b0;
      cadence <= '0;
      read_pointer <= '0;
    end else if (overflow) begin
      running <= 1'b0;
      cadence <= '0;
      read_pointer <= write_pointer_seen;
    end else if (underflow) begin
      running <= 1'b0;
      cadence <= '0;
    end else if (read_now) begin
      running <= 1'b1;
      cadence <= 2'd1;
      read_pointer <= read_pointer + 4'd1;
    end else if (running) begin
      cadence <= (cadence == 2'd2) ? 2'd0 : cadence + 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fifo_error <= 1'b0;
    end else begin
      fifo_error <= overflow | underflow;
    end
  end

  // Load the read word and keep the one before it
  always_ff @(posedge clk_core or negedge both_rst_n) begin
    if (!both_rst_n) begin
      current_word <= '0;
      previous_word <= '0;
    end else if (read_now) begin
      current_word <= entry[read_pointer[2:0]];
      previous_word <= current_word;
    end
  end

  // Step the word boundary on a slip request
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (slip) begin
      offset <= (offset == 5'd23) ? 5'd0 : offset + 5'd1;
    end
  end

  assign bit_offset = offset;

  // Align combinationally ahead of the unpack register
  // Offset k takes bits k to 23 of the previous word and bits 0 to k - 1
  // of the current one. Offset 0 takes the current word rather than the
  // previous one, so that no offset adds a word of latency.
  assign word_pair = {current_word, previous_word};
  assign shift = (offset == 5'd0) ? 6'd24 : {1'b0, offset};
  assign aligned = word_pair[shift +: 24];

  // Unpack three bytes per word, bits 7:0 first
  always_ff @(posedge clk_core or negedge both_rst_n) begin
    if (!both_rst_n) begin
      pending <= '0;
    end else if (read_now) begin
      pending <= 3'b001;
    end else begin
      pending <= {pending[1:0], 1'b0};
    end
  end

  always_comb begin
    byte_next = aligned[23:16];
    if (pending[0]) begin
      byte_next = aligned[7:0];
    end else if (pending[1]) begin
      byte_next = aligned[15:8];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_byte <= '0;
      rx_word_start <= 1'b0;
    end else begin
      rx_valid <= |pending;
      rx_byte <= byte_next;
      rx_word_start <= pending[0];
    end
  end

endmodule
