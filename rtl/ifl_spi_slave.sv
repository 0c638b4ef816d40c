// SPI register slave, mode 0

module ifl_spi_slave (
  input  logic        clk_spi,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic        abort;
  logic        abort_clear_n;
  logic        shift_rst_n;
  logic [5:0]  bit_count;
  logic [22:0] mosi_shift;
  logic [15:0] miso_shift;
  logic        command_read;
  logic        read_request;
  logic        write_request;
  logic        load_read_data;

  logic        request_toggle;
  logic        request_read;
  logic [6:0]  request_address;
  logic [15:0] request_data;

  logic        request_synced;
  logic        request_seen;
  logic        request_new;
  logic        read_pending;
  logic [15:0] read_holding;

  // Hold the shift logic clear after a reset until chip select goes high
  // A transfer cut by rst_n is ignored to its end, because the bits after the
  // reset would otherwise be counted from the middle of a byte. The flag is
  // never cleared in test mode, so that no register clears while the chains
  // shift, and the shift logic then ignores it.
  assign abort_clear_n = ~(rst_n & spi_cs_n & ~test_mode);

  ifl_set_clear_flop u_abort (
    .clk    (clk_spi),
    .set_n  (rst_n),
    .clear_n(abort_clear_n),
    .q      (abort)
  );

  // Clear the shift logic between transfers, only by rst_n in test mode
  assign shift_rst_n = test_mode ? rst_n : (rst_n & ~spi_cs_n & ~abort);

  // Shift MOSI in and count the rising edges
  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count  <= '0;
      mosi_shift <= '0;
    end else begin
      mosi_shift <= {mosi_shift[21:0], spi_mosi};
      if (bit_count != '1) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // Decode the request edges
  assign command_read   = mosi_shift[14];
  assign read_request   = (bit_count == 6'd7) & mosi_shift[6];
  assign write_request  = (bit_count == 6'd23) & ~mosi_shift[22];
  assign load_read_data = (bit_count == 6'd15) & command_read;

  // Hold the request for the core
  // These registers are outside the chip-select clear, so a write whose chip
  // select rises right after the 24th edge still reaches the core.
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle  <= 1'b0;
      request_read    <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (read_request) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b1;
      request_address <= {mosi_shift[5:0], spi_mosi};
    end else if (write_request) begin
      request_toggle  <= ~request_toggle;
      request_read    <= 1'b0;
      request_address <= mosi_shift[21:15];
      request_data    <= {mosi_shift[14:0], spi_mosi};
    end
  end

  // Load read data at the end of the dummy byte and shift it out
  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      miso_shift <= '0;
    end else if (load_read_data) begin
      miso_shift <= read_holding;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  // Drive MISO on the falling edge
  always_ff @(negedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= miso_shift[15];
    end
  end

  // Bring the request toggle into the core clock
  ifl_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_synced)
  );

  assign request_new = request_synced ^ request_seen;

  // Perform the access in the core
  // The holding registers have been stable for two core cycles when the
  // synchronized toggle is seen, so they are sampled directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen   <= 1'b0;
      reg_write      <= 1'b0;
      read_pending   <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      read_holding   <= '0;
    end else begin
      request_seen <= request_synced;
      reg_write    <= request_new & ~request_read;
      read_pending <= request_new & request_read;
      if (request_new) begin
        reg_address    <= request_address;
        reg_write_data <= request_data;
      end
      if (read_pending) begin
        read_holding <= reg_read_data;
      end
    end
  end

endmodule
