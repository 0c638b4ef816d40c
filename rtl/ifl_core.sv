// Matariki-IFL core

module ifl_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        adc_clk,
  input  logic        adc_frame,
  input  logic [11:0] adc_data,

  input  logic        vcxo_clk,
  output logic        dac_clk,
  output logic        dac_frame,
  output logic [11:0] dac_data,

  output logic        lo_clk,
  output logic [11:0] lo_data,

  input  logic        li_clk,
  input  logic [11:0] li_data,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        irq,
  output logic        vcxo_ctl,
  output logic        lock
);

  // Clocks and resets
  logic         clk_li;
  logic         clk_adc;
  logic         clk_vcxo;
  logic         clk_spi;
  logic         clk_uplink;
  logic         clk_downlink;
  logic         rst_n_core;
  logic         rst_n_up;
  logic         rst_n_down;
  logic         rst_n_li;
  logic         rst_n_adc;
  logic         rst_n_vcxo;

  // Registers
  logic         reg_write;
  logic [6:0]   reg_address;
  logic [15:0]  reg_write_data;
  logic [15:0]  reg_read_data;
  logic         uplink_enable;
  logic         downlink_enable;
  logic         loop_enable;
  logic [4:0]   domain_reset;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [3:0]   dwell_shift;
  logic [127:0] tx_telemetry;
  logic [7:0]   irq_events;

  // Clock gate enables
  logic         uplink_running;
  logic         downlink_running;

  // Uplink
  logic         adc_wr_en;
  logic [23:0]  adc_wr_data;
  logic         adc_frame_error;
  logic         ingress_wr_ready;
  logic         ingress_overflow;
  logic         ingress_start;
  logic         ingress_rd_en;
  logic [23:0]  ingress_rd_data;
  logic         ingress_rd_valid;
  logic         ingress_rd_ready;
  logic [8:0]   ingress_rd_fill;
  logic         ingress_underflow;
  logic         frame_phase_ok;
  logic         fr_valid;
  logic [7:0]   fr_byte;
  logic         fr_sof;
  logic         fr_cw_start;
  logic         fr_cw_last;
  logic [9:0]   tx_samples;
  logic         tx_frame_tick;
  logic         enc_valid;
  logic [7:0]   enc_byte;
  logic         enc_sof;
  logic         il_valid;
  logic [7:0]   il_byte;
  logic         il_sof;
  logic [11:0]  lo_data_func;
  logic         lo_clk_func;

  // Downlink
  logic         frame_slip;
  logic         rx_valid;
  logic [7:0]   rx_byte;
  logic         rx_word_start;
  logic         line_fifo_error;
  logic [4:0]   bit_offset;
  logic         locked;
  logic         hunting;
  logic         fs_valid;
  logic [7:0]   fs_byte;
  logic         fs_sof;
  logic         sync_errors_tick;
  logic         lock_lost;
  logic         lock_gained;
  logic         dl_valid;
  logic [7:0]   dl_byte;
  logic         dl_sof;
  logic         dl_cw_start;
  logic [7:0]   codeword_byte;
  logic         codeword_frame;
  logic         dec_valid;
  logic [7:0]   dec_byte;
  logic         dec_sof;
  logic         dec_cw_start;
  logic         cw_done;
  logic [3:0]   cw_error_count;
  logic         cw_uncorrectable;
  logic         destuffer_wr_en;
  logic [23:0]  destuffer_wr_data;
  logic [127:0] rx_telemetry;
  logic [9:0]   rx_samples;
  logic         rx_frame_tick;
  logic         justification_error;
  logic         egress_wr_ready;
  logic [8:0]   egress_wr_fill;
  logic         egress_overflow;
  logic         egress_rd_en;
  logic [23:0]  egress_rd_data;
  logic         egress_rd_valid;
  logic         egress_rd_ready;
  logic         egress_rd_empty;
  logic [8:0]   egress_rd_fill;
  logic         egress_underflow;
  logic         loop_hold;
  logic [15:0]  loop_integrator;

  // Event crossings
  logic         adc_frame_error_toggle;
  logic         ingress_overflow_toggle;
  logic         egress_underflow_toggle;
  logic [1:0]   adc_events_synced;
  logic [1:0]   adc_events_seen;
  logic         egress_underflow_synced;
  logic         egress_underflow_seen;
  logic         adc_frame_error_event;
  logic         ingress_overflow_event;
  logic         egress_underflow_event;

  // Scan chain ends, stitched after synthesis
  logic [7:0]   scan_out;
  logic [3:0]   rsdec_scan_in;

  // Outputs that this level does not use
  // verilator lint_off UNUSEDSIGNAL
  logic         clk_lo;
  logic         ingress_wr_full;
  logic [8:0]   ingress_wr_fill;
  logic         ingress_rd_empty;
  logic         egress_wr_full;
  logic [3:0]   rsdec_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  assign rsdec_scan_in = '0;

  // Clock muxes and domain resets
  ifl_clock_reset u_clocks (
    .clk_core    (clk_core),
    .li_clk_pad  (li_clk),
    .adc_clk_pad (adc_clk),
    .vcxo_clk_pad(vcxo_clk),
    .spi_sclk_pad(spi_sclk),
    .rst_n_pad   (rst_n),
    .test_mode   (test_mode),
    .domain_reset(domain_reset),
    .clk_li      (clk_li),
    .clk_adc     (clk_adc),
    .clk_vcxo    (clk_vcxo),
    .clk_spi     (clk_spi),
    .rst_n_core  (rst_n_core),
    .rst_n_up    (rst_n_up),
    .rst_n_down  (rst_n_down),
    .rst_n_li    (rst_n_li),
    .rst_n_adc   (rst_n_adc),
    .rst_n_vcxo  (rst_n_vcxo)
  );

  // Register the clock gate enables
  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      uplink_running   <= 1'b1;
      downlink_running <= 1'b1;
    end else begin
      uplink_running   <= uplink_enable;
      downlink_running <= downlink_enable;
    end
  end

  // Gate the uplink and downlink clocks
  ifl_clock_gate u_uplink_gate (
    .clk        (clk_core),
    .enable     (uplink_running),
    .test_enable(scan_en),
    .clk_gated  (clk_uplink)
  );

  ifl_clock_gate u_downlink_gate (
    .clk        (clk_core),
    .enable     (downlink_running),
    .test_enable(scan_en),
    .clk_gated  (clk_downlink)
  );

  // SPI and registers
  ifl_spi_slave u_spi (
    .clk_spi       (clk_spi),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (clk_core),
    .rst_n         (rst_n_core),
    .test_mode     (test_mode),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  ifl_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n_core),
    .test_enable           (scan_en),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_read_data         (reg_read_data),
    .uplink_enable         (uplink_enable),
    .downlink_enable       (downlink_enable),
    .loop_enable           (loop_enable),
    .domain_reset          (domain_reset),
    .kp_shift              (kp_shift),
    .ki_shift              (ki_shift),
    .dwell_shift           (dwell_shift),
    .tx_telemetry          (tx_telemetry),
    .locked                (locked),
    .hunting               (hunting),
    .ingress_ready         (ingress_rd_ready),
    .egress_ready          (egress_wr_ready),
    .bit_offset            (bit_offset),
    .ingress_fill          (ingress_rd_fill),
    .egress_fill           (egress_wr_fill),
    .tx_samples            (tx_samples),
    .rx_samples            (rx_samples),
    .rx_telemetry          (rx_telemetry),
    .loop_integrator       (loop_integrator),
    .tx_frame              (tx_frame_tick & uplink_running),
    .rx_frame              (rx_frame_tick & downlink_running),
    .codeword_done         (cw_done & downlink_running),
    .codeword_errors       (cw_error_count),
    .codeword_uncorrectable(cw_uncorrectable),
    .sync_error            (sync_errors_tick & downlink_running),
    .irq_events            (irq_events),
    .irq                   (irq)
  );

  // Collect the interrupt events
  // Pulses from a stopped direction are masked, because a unit whose clock
  // has stopped holds its last output.
  assign irq_events[0] = lock_lost & downlink_running;
  assign irq_events[1] = lock_gained & downlink_running;
  assign irq_events[2] = cw_done & cw_uncorrectable & downlink_running;
  assign irq_events[3] = ingress_overflow_event | (ingress_underflow & uplink_running);
  assign irq_events[4] = egress_overflow | egress_underflow_event;
  assign irq_events[5] = adc_frame_error_event;
  assign irq_events[6] = line_fifo_error;
  assign irq_events[7] = justification_error & downlink_running;

  // Turn ADC and DAC side pulses into toggles
  always_ff @(posedge clk_adc or negedge rst_n_adc) begin
    if (!rst_n_adc) begin
      adc_frame_error_toggle  <= 1'b0;
      ingress_overflow_toggle <= 1'b0;
    end else begin
      adc_frame_error_toggle  <= adc_frame_error_toggle ^ adc_frame_error;
      ingress_overflow_toggle <= ingress_overflow_toggle ^ ingress_overflow;
    end
  end

  always_ff @(posedge clk_vcxo or negedge rst_n_vcxo) begin
    if (!rst_n_vcxo) begin
      egress_underflow_toggle <= 1'b0;
    end else begin
      egress_underflow_toggle <= egress_underflow_toggle ^ egress_underflow;
    end
  end

  // Bring the toggles into the core clock
  ifl_sync #(.WIDTH(2)) u_adc_event_sync (
    .clk  (clk_core),
    .rst_n(rst_n_core),
    .d    ({ingress_overflow_toggle, adc_frame_error_toggle}),
    .q    (adc_events_synced)
  );

  ifl_sync u_vcxo_event_sync (
    .clk  (clk_core),
    .rst_n(rst_n_core),
    .d    (egress_underflow_toggle),
    .q    (egress_underflow_synced)
  );

  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      adc_events_seen       <= '0;
      egress_underflow_seen <= 1'b0;
    end else begin
      adc_events_seen       <= adc_events_synced;
      egress_underflow_seen <= egress_underflow_synced;
    end
  end

  // Detect toggle changes
  // A domain reset returns the toggle to 0, which is not an event, so changes
  // are ignored while the RESET bit of the source domain is set.
  assign adc_frame_error_event  = (adc_events_synced[0] ^ adc_events_seen[0]) & ~domain_reset[3];
  assign ingress_overflow_event = (adc_events_synced[1] ^ adc_events_seen[1]) & ~domain_reset[3];
  assign egress_underflow_event = (egress_underflow_synced ^ egress_underflow_seen) & ~domain_reset[4];

  // ADC receiver and ingress FIFO
  ifl_adc_rx u_adc_rx (
    .clk        (clk_adc),
    .rst_n      (rst_n_adc),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .fifo_ready (ingress_wr_ready),
    .wr_en      (adc_wr_en),
    .wr_data    (adc_wr_data),
    .frame_error(adc_frame_error)
  );

  ifl_sample_fifo u_ingress_fifo (
    .wr_clk      (clk_adc),
    .wr_rst_n    (rst_n_adc),
    .wr_en       (adc_wr_en),
    .wr_data     (adc_wr_data),
    .wr_ready    (ingress_wr_ready),
    .wr_full     (ingress_wr_full),
    .wr_fill     (ingress_wr_fill),
    .wr_overflow (ingress_overflow),
    .rd_clk      (clk_uplink),
    .rd_rst_n    (rst_n_up),
    .test_enable (scan_en),
    .rd_start    (ingress_start),
    .rd_en       (ingress_rd_en),
    .rd_data     (ingress_rd_data),
    .rd_valid    (ingress_rd_valid),
    .rd_ready    (ingress_rd_ready),
    .rd_empty    (ingress_rd_empty),
    .rd_fill     (ingress_rd_fill),
    .rd_underflow(ingress_underflow)
  );

  // Framer, encoder and interleaver
  ifl_framer u_framer (
    .clk             (clk_uplink),
    .rst_n           (rst_n_up),
    .test_enable     (scan_en),
    .enable          (uplink_enable),
    .frame_phase_ok  (frame_phase_ok),
    .fifo_start      (ingress_start),
    .fifo_rd_en      (ingress_rd_en),
    .fifo_rd_data    (ingress_rd_data),
    .fifo_rd_valid   (ingress_rd_valid),
    .fifo_ready      (ingress_rd_ready),
    .fifo_fill       (ingress_rd_fill),
    .telemetry       (tx_telemetry),
    .fr_valid        (fr_valid),
    .fr_byte         (fr_byte),
    .fr_sof          (fr_sof),
    .fr_cw_start     (fr_cw_start),
    .fr_cw_last      (fr_cw_last),
    .samples_in_frame(tx_samples),
    .frame_tick      (tx_frame_tick)
  );

  ifl_rs_encoder u_encoder (
    .clk        (clk_uplink),
    .rst_n      (rst_n_up),
    .in_valid   (fr_valid),
    .in_byte    (fr_byte),
    .in_sof     (fr_sof),
    .in_cw_start(fr_cw_start),
    .in_cw_last (fr_cw_last),
    .out_valid  (enc_valid),
    .out_byte   (enc_byte),
    .out_sof    (enc_sof)
  );

  ifl_interleaver #(.DEINTERLEAVE(1'b0)) u_interleaver (
    .clk        (clk_uplink),
    .rst_n      (rst_n_up),
    .test_enable(scan_en),
    .in_valid   (enc_valid),
    .in_byte    (enc_byte),
    .in_sof     (enc_sof),
    .out_valid  (il_valid),
    .out_byte   (il_byte),
    .out_sof    (il_sof)
  );

  // Line-out transmitter on the free-running core clock
  ifl_lo_tx u_lo_tx (
    .clk_core      (clk_core),
    .rst_n_core    (rst_n_core),
    .rst_n         (rst_n_up),
    .test_mode     (test_mode),
    .in_valid      (il_valid & uplink_running),
    .in_byte       (il_byte),
    .in_sof        (il_sof & uplink_running),
    .frame_phase_ok(frame_phase_ok),
    .clk_lo_out    (clk_lo),
    .lo_data       (lo_data_func),
    .lo_clk        (lo_clk_func)
  );

  // Put the scan outputs on the line-out pins in test mode
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
    ifl_scan_tail u_tail (
      .scan_out(scan_out[bit_index])
    );

    ifl_test_mux u_test_mux (
      .func     (lo_data_func[bit_index]),
      .test     (scan_out[bit_index]),
      .test_mode(test_mode),
      .y        (lo_data[bit_index])
    );
  end

  // Match the other line-out pins and the forwarded clock to that mux
  for (genvar bit_index = 8; bit_index < 12; bit_index++) begin : g_line_out
    ifl_test_mux u_test_mux (
      .func     (lo_data_func[bit_index]),
      .test     (lo_data_func[bit_index]),
      .test_mode(test_mode),
      .y        (lo_data[bit_index])
    );
  end

  ifl_test_mux u_lo_clk_mux (
    .func     (lo_clk_func),
    .test     (lo_clk_func),
    .test_mode(test_mode),
    .y        (lo_clk)
  );

  // Line-in receiver on the free-running core clock
  ifl_li_rx u_li_rx (
    .clk_li       (clk_li),
    .rst_n_li     (rst_n_li),
    .test_enable  (scan_en),
    .li_data      (li_data),
    .clk_core     (clk_core),
    .rst_n        (rst_n_down),
    .slip         (frame_slip & downlink_running),
    .rx_valid     (rx_valid),
    .rx_byte      (rx_byte),
    .rx_word_start(rx_word_start),
    .fifo_error   (line_fifo_error),
    .bit_offset   (bit_offset)
  );

  // Frame sync and deinterleaver
  ifl_frame_sync u_frame_sync (
    .clk             (clk_downlink),
    .rst_n           (rst_n_down),
    .in_valid        (rx_valid),
    .in_byte         (rx_byte),
    .in_word_start   (rx_word_start),
    .slip            (frame_slip),
    .locked          (locked),
    .hunting         (hunting),
    .out_valid       (fs_valid),
    .out_byte        (fs_byte),
    .out_sof         (fs_sof),
    .sync_errors_tick(sync_errors_tick),
    .lock_lost       (lock_lost),
    .lock_gained     (lock_gained)
  );

  ifl_interleaver #(.DEINTERLEAVE(1'b1)) u_deinterleaver (
    .clk        (clk_downlink),
    .rst_n      (rst_n_down),
    .test_enable(scan_en),
    .in_valid   (fs_valid),
    .in_byte    (fs_byte),
    .in_sof     (fs_sof),
    .out_valid  (dl_valid),
    .out_byte   (dl_byte),
    .out_sof    (dl_sof)
  );

  // Mark byte 0 of every codeword for the decoder
  // The deinterleaver sends codewords of 255 bytes back to back from the
  // start of frame, so a byte count from dl_sof finds each codeword start.
  always_ff @(posedge clk_downlink or negedge rst_n_down) begin
    if (!rst_n_down) begin
      codeword_byte  <= '0;
      codeword_frame <= 1'b0;
    end else if (dl_valid) begin
      if (dl_sof) begin
        codeword_frame <= 1'b1;
        codeword_byte  <= 8'd1;
      end else if (codeword_byte == 8'd254) begin
        codeword_byte <= '0;
      end else begin
        codeword_byte <= codeword_byte + 8'd1;
      end
    end
  end

  assign dl_cw_start = dl_valid & (dl_sof | (codeword_frame & (codeword_byte == 8'd0)));

  // Decoder partition
  ifl_rsdec u_rsdec (
    .clk             (clk_downlink),
    .rst_n           (rst_n_down),
    .enable          (downlink_enable),
    .in_valid        (dl_valid),
    .in_byte         (dl_byte),
    .in_sof          (dl_sof),
    .in_cw_start     (dl_cw_start),
    .out_valid       (dec_valid),
    .out_byte        (dec_byte),
    .out_sof         (dec_sof),
    .out_cw_start    (dec_cw_start),
    .cw_done         (cw_done),
    .cw_error_count  (cw_error_count),
    .cw_uncorrectable(cw_uncorrectable),
    .scan_in         (rsdec_scan_in),
    .scan_out        (rsdec_scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Destuffer and egress FIFO
  ifl_destuffer u_destuffer (
    .clk                (clk_downlink),
    .rst_n              (rst_n_down),
    .test_enable        (scan_en),
    .in_valid           (dec_valid),
    .in_byte            (dec_byte),
    .in_sof             (dec_sof),
    .in_cw_start        (dec_cw_start),
    .locked             (locked),
    .fifo_ready         (egress_wr_ready),
    .wr_en              (destuffer_wr_en),
    .wr_data            (destuffer_wr_data),
    .telemetry          (rx_telemetry),
    .samples_in_frame   (rx_samples),
    .frame_tick         (rx_frame_tick),
    .justification_error(justification_error)
  );

  // Leave the egress capture register on its clock, since the DAC reads in nearly every cycle
  ifl_sample_fifo #(
    .GATED_CAPTURE(1'b0)
  ) u_egress_fifo (
    .wr_clk      (clk_core),
    .wr_rst_n    (rst_n_down),
    .wr_en       (destuffer_wr_en & downlink_running),
    .wr_data     (destuffer_wr_data),
    .wr_ready    (egress_wr_ready),
    .wr_full     (egress_wr_full),
    .wr_fill     (egress_wr_fill),
    .wr_overflow (egress_overflow),
    .rd_clk      (clk_vcxo),
    .rd_rst_n    (rst_n_vcxo),
    .test_enable (scan_en),
    .rd_start    (1'b1),
    .rd_en       (egress_rd_en),
    .rd_data     (egress_rd_data),
    .rd_valid    (egress_rd_valid),
    .rd_ready    (egress_rd_ready),
    .rd_empty    (egress_rd_empty),
    .rd_fill     (egress_rd_fill),
    .rd_underflow(egress_underflow)
  );

  // DAC transmitter
  ifl_dac_tx u_dac_tx (
    .clk       (clk_vcxo),
    .rst_n     (rst_n_vcxo),
    .fifo_ready(egress_rd_ready),
    .fifo_empty(egress_rd_empty),
    .fifo_fill (egress_rd_fill),
    .rd_en     (egress_rd_en),
    .rd_data   (egress_rd_data),
    .rd_valid  (egress_rd_valid),
    .dac_data  (dac_data),
    .dac_frame (dac_frame),
    .dac_clk   (dac_clk)
  );

  // VCXO loop
  // Hold the integrator also while no samples arrive, since the empty
  // egress FIFO would otherwise drive the control to its rail.
  assign loop_hold = ~egress_wr_ready | ~locked | ~downlink_enable;

  ifl_vcxo_loop u_vcxo_loop (
    .clk        (clk_core),
    .rst_n      (rst_n_down),
    .enable     (loop_enable),
    .hold       (loop_hold),
    .fill       (egress_wr_fill),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .dwell_shift(dwell_shift),
    .vcxo_ctl   (vcxo_ctl),
    .integrator (loop_integrator)
  );

  // Register the lock pin on the free-running core clock
  // Like irq and vcxo_ctl, the pin then comes straight from a register that the layout clocks early enough for the
  // pad's delay into the board's load.
  always_ff @(posedge clk_core or negedge rst_n_down) begin
    if (!rst_n_down) begin
      lock <= 1'b0;
    end else begin
      lock <= locked;
    end
  end

endmodule
