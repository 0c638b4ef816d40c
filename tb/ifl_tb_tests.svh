// Chip testbench runs

  // Sustained loopback, throughput and activity for power
  task automatic test_workload();
    logic [15:0] tx_start;
    logic [15:0] tx_end;
    longint frames_start;
    watchdog_ns = 2.0e6;
    bring_up_traffic();

    note("set telemetry");
    for (int j = 0; j < 8; j++) begin
      reg_write(REG_TX_TELEMETRY + 7'(j), 16'($urandom()));
    end
    wait_frames(3);
    clear_counters();
    lock_must_hold = 1;
    irq_must_stay_low = 1;

    reg_read(REG_TX_FRAMES, tx_start);
    frames_start = up_frames;
    vcxo_ctl_pulses = 0;
    measure_window(8);
    if (vcxo_ctl_pulses < 100) begin
      fail($sformatf("vcxo_ctl pulsed only %0d times in the window", vcxo_ctl_pulses));
    end
    reg_read(REG_TX_FRAMES, tx_end);
    if (16'(tx_end - tx_start) != 16'(up_frames - frames_start)) begin
      fail($sformatf("TX_FRAMES moved by %0d while %0d frames left the pins", 16'(tx_end - tx_start),
                     up_frames - frames_start));
    end

    note("check registers after the window");
    check_telemetry_round_trip();
    reg_expect(REG_CORRECTED, 16'd0);
    reg_expect(REG_UNCORRECTABLE, 16'd0);
    reg_expect(REG_SYNC_ERRORS, 16'd0);
    reg_expect(REG_IRQ_STATUS, 16'd0);
    reg_expect(REG_STATUS, STATUS_LOCKED | STATUS_INGRESS_READY | STATUS_EGRESS_READY, 16'h000F);
    reg_expect(REG_JUSTIFICATION, 16'h0101, 16'h0303);
    if (dac_checked < 5000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end

    $display("FIGURE coded_mbps %0.2f", window_coded_mbps);
    $display("FIGURE sample_mbps %0.2f", window_sample_mbps);
  endtask

  // Invert one frame of the given sample count on the line, with UNCORRECTABLE enabled in IRQ_ENABLE
  task automatic invert_frame(int sent_samples);
    logic [15:0] watched;
    longint seen_before;
    real deadline;
    watched = IRQ_LOCK_LOST | IRQ_UNCORRECTABLE | IRQ_EGRESS_XRUN | IRQ_LINE_FIFO_ERROR | IRQ_JUSTIFICATION_ERROR;
    clear_counters();
    reg_expect(REG_IRQ_STATUS, 16'd0, watched);
    if (irq !== 1'b0) begin
      fail("irq set before the inverted frame");
    end

    // Invert the next frame
    seen_before = up_inverted_frames;
    cable.inject_mode = 5;
    cable.inject_frames = 1;
    wait (cable.inject_frames == 0);
    wait (up_inverted_frames > seen_before);
    note($sformatf("inverted a frame of %0d samples, the DAC must send %0d inverted samples, vote %s",
                   inverted_sent_samples, inverted_dac_samples, inverted_vote_failed ? "failed" : "passed"));
    if (inverted_sent_samples != sent_samples) begin
      fail($sformatf("the inverted frame carried %0d samples, expected %0d", inverted_sent_samples, sent_samples));
    end
    wait_frames(2);

    // Check that all eight codewords were flagged and the one sync miss kept the lock
    reg_expect(REG_UNCORRECTABLE, 16'd8);
    reg_expect(REG_CORRECTED, 16'd0);
    reg_expect(REG_SYNC_ERRORS, 16'd0);
    reg_expect(REG_IRQ_STATUS, IRQ_UNCORRECTABLE | (inverted_vote_failed ? IRQ_JUSTIFICATION_ERROR : 16'd0), watched);
    reg_expect(REG_STATUS, STATUS_LOCKED, STATUS_LOCKED | STATUS_HUNTING);
    if (irq !== 1'b1) begin
      fail("irq not set by the inverted frame");
    end

    // Follow the DAC through the inverted frame and a whole frame after it
    deadline = $realtime + 4.0 * FRAME_BYTES * core_period_ns;
    while (dac_checked < inverted_dac_end + 544 && $realtime < deadline) begin
      #1000;
    end
    if (dac_checked < inverted_dac_end + 544) begin
      fail($sformatf("DAC checked %0d samples, %0d expected past the inverted frame", dac_checked,
                     inverted_dac_end + 544));
    end
    note($sformatf("DAC followed past the inverted frame, %0d samples checked", dac_checked));
  endtask

  // Byte errors injected by the cable
  task automatic test_errors();
    watchdog_ns = 3.0e6;
    bring_up_traffic();
    clear_counters();
    reg_write(REG_IRQ_ENABLE, IRQ_UNCORRECTABLE);
    lock_must_hold = 1;
    irq_must_stay_low = 1;

    note("inject up to 8 errors a codeword, adding up to zero in odd codewords, and each sync byte wrong alone in turn");
    cable.inject_mode = 1;
    cable.inject_frames = 8;
    wait (cable.inject_frames == 0);

    // Run SYNC_ERRORS past 64, so that every bit of its lower byte counts
    note("one or two wrong sync bytes in each of 60 frames");
    cable.inject_mode = 4;
    cable.inject_frames = 60;
    wait (cable.inject_frames == 0);

    // A sync word with three wrong bytes is a miss, which neither counts
    // in SYNC_ERRORS nor costs the lock before the fourth in a row
    note("three frames in a row with three wrong sync bytes");
    cable.inject_mode = 3;
    cable.inject_frames = 3;
    wait (cable.inject_frames == 0);
    wait_frames(3);
    note($sformatf("%0d errors injected, %0d codewords with 8, %0d frames with a wrong sync byte, %0d sync misses",
                   cable.injected_errors, cable.injected_eight, cable.injected_sync_frames,
                   cable.injected_sync_misses));
    reg_expect(REG_CORRECTED, 16'(cable.injected_errors));
    reg_expect(REG_UNCORRECTABLE, 16'd0);
    reg_expect(REG_SYNC_ERRORS, 16'(cable.injected_sync_frames));
    if (irq !== 1'b0) begin
      fail("irq set by correctable errors");
    end

    note("inject 9 to 12 errors into two codewords a frame");
    irq_must_stay_low = 0;
    cable.inject_mode = 2;
    cable.inject_frames = 2;
    wait (cable.inject_frames == 0);
    wait_frames(3);
    note($sformatf("%0d codewords uncorrectable", cable.injected_uncorrectable));
    reg_expect(REG_UNCORRECTABLE, 16'(cable.injected_uncorrectable));
    reg_expect(REG_CORRECTED, 16'(cable.injected_errors));
    if (irq !== 1'b1) begin
      fail("irq not set by an uncorrectable codeword");
    end
    reg_expect(REG_IRQ_STATUS, IRQ_UNCORRECTABLE, IRQ_UNCORRECTABLE);

    note("clear the interrupt");
    reg_write(REG_IRQ_STATUS, IRQ_UNCORRECTABLE);
    reg_expect(REG_IRQ_STATUS, 16'd0, IRQ_UNCORRECTABLE);
    #100;
    if (irq !== 1'b0) begin
      fail("irq still set after W1C");
    end
    reg_write(REG_CORRECTED, 16'h1234);
    reg_expect(REG_CORRECTED, 16'd0);
    wait_frames(2);
    if (dac_checked < 5000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end

    // Invert a frame of each code that the vote reads differently. Code 0x0F arrives as 0xF0 and reads as 545
    // samples, and 0x00 arrives as 0xFF, which lies 4 bits from both 0x0F and 0xF0 and fails the vote.
    note("invert every bit of a frame of 544 samples");
    invert_frame(544);
    note("invert every bit of a frame of 543 samples");
    settle_ingress(60, 80);
    wait_frames(2);
    invert_frame(543);
  endtask

  // Frames of 543, 544 and 545 samples
  task automatic test_justification();
    bit tx_seen [3];
    bit rx_seen [3];
    logic [15:0] value;
    longint target;
    watchdog_ns = 4.0e6;
    bring_up_traffic();
    lock_must_hold = 1;
    clear_counters();

    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: begin
          note("ADC and VCXO 1000 ppm fast");
          adc.period_ns = ADC_PERIOD_NS / 1.001;
          vcxo_period_ns = VCXO_PERIOD_NS / 1.001;
          settle_ingress(164, 200, ADC_PERIOD_NS / 1.001);
          target = up_frames_by_count[2] + 2;
        end
        1: begin
          note("ADC and VCXO 1000 ppm slow");
          adc.period_ns = ADC_PERIOD_NS * 1.001;
          vcxo_period_ns = VCXO_PERIOD_NS * 1.001;
          settle_ingress(60, 92, ADC_PERIOD_NS * 1.001);
          target = up_frames_by_count[0] + 2;
        end
        default: begin
          note("ADC and VCXO nominal");
          adc.period_ns = ADC_PERIOD_NS;
          vcxo_period_ns = VCXO_PERIOD_NS;
          settle_ingress(110, 150, ADC_PERIOD_NS);
          target = up_frames_by_count[1] + 2;
        end
      endcase
      while (up_frames_by_count[phase == 0 ? 2 : (phase == 1 ? 0 : 1)] < target) begin
        reg_read(REG_JUSTIFICATION, value);
        if (value[1:0] < 3) begin
          tx_seen[value[1:0]] = 1;
        end
        if (value[9:8] < 3) begin
          rx_seen[value[9:8]] = 1;
        end
        #3000;
      end
      wait_frames(2);
      reg_read(REG_JUSTIFICATION, value);
      if (value[1:0] < 3) begin
        tx_seen[value[1:0]] = 1;
      end
      if (value[9:8] < 3) begin
        rx_seen[value[9:8]] = 1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (!tx_seen[k] || !rx_seen[k]) begin
        fail($sformatf("JUSTIFICATION never showed %0d samples (TX %0d, RX %0d)", 543 + k, tx_seen[k], rx_seen[k]));
      end
    end
    reg_expect(REG_IRQ_STATUS, 16'd0, IRQ_JUSTIFICATION_ERROR | IRQ_INGRESS_XRUN | IRQ_EGRESS_XRUN);
    if (dac_checked < 10000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end
  endtask

  // Poll STATUS until lock, failing on a lock at the wrong bit offset
  task automatic relock_at(int expected_offset, real timeout_ns, string what);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    status = '0;
    while ($realtime < deadline) begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
      #8000;
    end
    if (!status[0]) begin
      fail($sformatf("no lock within %0.0f ns (%s)", timeout_ns, what));
    end else if (expected_offset >= 0 && int'(status[12:8]) != expected_offset) begin
      fail($sformatf("locked at bit offset %0d, expected %0d (%s)", status[12:8], expected_offset, what));
    end
  endtask

  // Poll STATUS for a while and fail on any lock
  task automatic hold_off_lock(real duration_ns, string what);
    logic [15:0] status;
    real deadline;
    deadline = $realtime + duration_ns;
    while ($realtime < deadline) begin
      reg_read(REG_STATUS, status);
      if (status[0]) begin
        fail($sformatf("locked at bit offset %0d with %s", status[12:8], what));
        break;
      end
      #5000;
    end
  endtask

  // Loss, relock, word offsets
  task automatic test_sync();
    logic [15:0] status;
    int base_offset;
    int found_offset;
    int direction;
    int shift;
    real frame_ns;
    watchdog_ns = 3.0e6;
    frame_ns = FRAME_BYTES * core_period_ns;
    bring_up_traffic();
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_LOST | IRQ_LOCK_GAINED);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
    reg_read(REG_STATUS, status);
    base_offset = int'(status[12:8]);
    note($sformatf("locked at bit offset %0d", base_offset));

    note("cut the cable");
    allow_resync();
    cable.cut = 1;
    wait_lock(0, 6.0 * frame_ns, "cable cut");
    reg_expect(REG_STATUS, STATUS_HUNTING, STATUS_HUNTING | STATUS_LOCKED);
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_LOST, IRQ_LOCK_LOST);
    if (irq !== 1'b1) begin
      fail("irq not set on lock loss");
    end
    reg_write(REG_IRQ_STATUS, 16'hFFFF);

    note("reconnect the cable");
    cable.cut = 0;
    wait_lock(1, 6.0 * frame_ns, "reconnect");
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_GAINED, IRQ_LOCK_GAINED | IRQ_LOCK_LOST);
    reg_expect(REG_STATUS, STATUS_LOCKED | (16'(base_offset) << 8), 16'h1F03);
    wait_dac_locked(6.0 * frame_ns, "reconnect");
    expect_clean();
    wait_frames(1);

    note("deserializer word one bit off");
    allow_resync();
    shift = 23;
    cable.bit_offset = shift;
    wait_lock(0, 6.0 * frame_ns, "bit offset");
    relock_at(-1, 6.0 * 4088.0 * core_period_ns, "aligner search");
    reg_read(REG_STATUS, status);
    found_offset = int'(status[12:8]);
    if (found_offset == (base_offset + shift) % 24) begin
      direction = 1;
    end else if (found_offset == (base_offset + 24 - shift) % 24) begin
      direction = -1;
    end else begin
      fail($sformatf("aligner found offset %0d for a %0d-bit shift from %0d", found_offset, shift, base_offset));
      direction = 1;
    end
    wait_dac_locked(6.0 * frame_ns, "aligner");
    expect_clean();
    wait_frames(1);

    // Move the line one and then two bytes off the word phase. While the
    // aligner has not stepped there, the sync word sits inside a word and
    // must never be accepted. Then follow the aligner with the cable, so
    // that it locks at once.
    for (int bytes = 1; bytes <= 2; bytes++) begin
      note($sformatf("line %0d byte(s) off the word phase", bytes));
      allow_resync();
      shift = (shift + 8 * bytes) % 24;
      cable.bit_offset = shift;
      wait_lock(0, 6.0 * frame_ns, "byte offset");
      hold_off_lock(1.25 * 4088.0 * core_period_ns, $sformatf("the sync word %0d byte(s) inside a word", bytes));
      reg_read(REG_STATUS, status);
      found_offset = int'(status[12:8]);
      while (int'(status[12:8]) == found_offset) begin
        #2000;
        reg_read(REG_STATUS, status);
      end
      found_offset = int'(status[12:8]);
      shift = (24 + direction * (found_offset - base_offset)) % 24;
      cable.bit_offset = (24 + shift) % 24;
      relock_at(found_offset, 4.0 * frame_ns, "cable following the aligner");
      wait_dac_locked(6.0 * frame_ns, "byte offset");
      expect_clean();
      wait_frames(1);
    end
    reg_expect(REG_IRQ_STATUS, 16'd0, IRQ_LINE_FIFO_ERROR);
    if (dac_checked < 5000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end
  endtask

  // Register map over SPI
  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] frames_before;
    logic [15:0] pattern;
    logic [15:0] values [8];
    logic [15:0] read_back;
    watchdog_ns = 2.0e6;
    adc.running = 1;
    rst_n_drive = 1'b0;
    checks_on = 1;
    allow_resync();

    // The divider is bypassed in test mode, and rst_n clears every domain. The scan outputs on lo_data[7:0] then
    // read 0 too, because every chain ends in a register that rst_n clears.
    note("test mode while rst_n is low");
    test_mode_drive = 1'b1;
    repeat (2) begin
      @(posedge clk_core);
    end
    repeat (4) begin
      @(posedge clk_core);
      #1;
      expect_port("lo_clk", 12'(lo_clk), 12'd1, "after a rising clk_core edge in test mode");
      expect_port("lo_data", lo_data, 12'd0, "in test mode with rst_n low");
      @(negedge clk_core);
      #1;
      expect_port("lo_clk", 12'(lo_clk), 12'd0, "after a falling clk_core edge in test mode");
      expect_port("lo_data", lo_data, 12'd0, "in test mode with rst_n low");
    end
    test_mode_drive = 1'b0;
    #1;
    check_ports_in_rst_n("with rst_n low after test mode");

    note("write while rst_n is low");
    reg_write(REG_TX_TELEMETRY, 16'hA5A5);
    clear_telemetry_shadow();
    #(RST_N_MIN_NS);

    note("write 50 ns after rst_n rises");
    @(posedge clk_core);
    rst_n_drive = 1'b1;
    #50;
    reg_write(REG_TX_TELEMETRY + 7'd1, 16'h1234);
    reg_expect(REG_STATUS, 16'h0002, 16'hE0F3);
    reg_expect(REG_LOOP_INTEGRATOR, 16'h8000);
    reg_expect(REG_TX_TELEMETRY + 7'd1, 16'h1234);
    reg_expect(REG_TX_TELEMETRY, 16'h0000);

    note("reset values");
    reg_expect(REG_ID, 16'h4D49);
    reg_expect(REG_VERSION, 16'h0100);
    reg_expect(REG_CONTROL, 16'h0007);
    reg_expect(REG_RESET, 16'h0000);
    reg_expect(REG_IRQ_ENABLE, 16'h0000);
    reg_expect(REG_CORRECTED, 16'h0000);
    reg_expect(REG_UNCORRECTABLE, 16'h0000);
    reg_expect(REG_SYNC_ERRORS, 16'h0000);
    reg_expect(REG_LOOP_GAIN, 16'hFE06);
    reg_expect(REG_JUSTIFICATION, 16'h0100, 16'hFFFC);
    reg_expect(REG_INGRESS_FILL, 16'h0000, 16'hFE00);
    reg_expect(REG_EGRESS_FILL, 16'h0000, 16'hFE00);
    for (int j = 2; j < 8; j++) begin
      reg_expect(REG_TX_TELEMETRY + 7'(j), 16'h0000);
    end
    for (int j = 0; j < 8; j++) begin
      reg_expect(REG_RX_TELEMETRY + 7'(j), 16'h0000);
    end
    for (int address = 8'h21; address < 8'h80; address += 9) begin
      reg_expect(7'(address), 16'h0000);
    end
    reg_expect(7'h7F, 16'h0000);

    note("read-write bits");
    reg_write(REG_IRQ_ENABLE, 16'hFFFF);
    reg_expect(REG_IRQ_ENABLE, 16'h00FF);
    reg_write(REG_IRQ_ENABLE, 16'h0000);
    reg_expect(REG_IRQ_ENABLE, 16'h0000);
    reg_write(REG_LOOP_GAIN, 16'hFFFF);
    reg_expect(REG_LOOP_GAIN, 16'hFF0F);
    reg_write(REG_LOOP_GAIN, 16'h0000);
    reg_expect(REG_LOOP_GAIN, 16'h0000);
    reg_write(REG_LOOP_GAIN, 16'hFE06);

    // Enables change only while their direction is held in reset
    reg_write(REG_RESET, 16'hFFFF);
    reg_expect(REG_RESET, 16'h001F);
    reg_write(REG_CONTROL, 16'hFFF8);
    reg_expect(REG_CONTROL, 16'h0000);
    reg_write(REG_CONTROL, 16'hFFFF);
    reg_expect(REG_CONTROL, 16'h0007);
    reg_write(REG_RESET, 16'h0000);
    reg_expect(REG_RESET, 16'h0000);
    for (int j = 0; j < 8; j++) begin
      pattern = 16'hFFFF;
      reg_write(REG_TX_TELEMETRY + 7'(j), pattern);
      reg_expect(REG_TX_TELEMETRY + 7'(j), pattern);
    end

    note("read-only registers ignore writes");
    reg_write(REG_ID, 16'hFFFF);
    reg_expect(REG_ID, 16'h4D49);
    reg_write(REG_VERSION, 16'h0000);
    reg_expect(REG_VERSION, 16'h0100);

    // Freeze the loop so that its integrator holds still
    reg_write(REG_CONTROL, 16'h0003);
    reg_read(REG_LOOP_INTEGRATOR, value);
    reg_write(REG_LOOP_INTEGRATOR, ~value);
    reg_expect(REG_LOOP_INTEGRATOR, value);
    reg_write(REG_CONTROL, 16'h0007);
    reg_write(REG_RX_TELEMETRY, 16'hFFFF);
    reg_expect(REG_RX_TELEMETRY, 16'h0000);
    reg_write(7'h40, 16'hFFFF);
    reg_expect(7'h40, 16'h0000);

    note("back-to-back writes and reads at 20 MHz");
    for (int j = 0; j < 8; j++) begin
      values[j] = 16'($urandom());
      reg_write(REG_TX_TELEMETRY + 7'(j), values[j]);
    end
    for (int j = 0; j < 8; j++) begin
      reg_expect(REG_TX_TELEMETRY + 7'(j), values[j]);
    end

    note("bring up traffic");
    wait_lock(1, 400000.0, "first lock");
    settle_ingress(110, 150, ADC_PERIOD_NS);
    wait_dac_locked(400000.0, "first samples");
    wait_frames(4);
    expect_clean();
    check_telemetry_round_trip();
    reg_read(REG_TX_FRAMES, frames_before);
    reg_write(REG_TX_FRAMES, 16'h0000);
    reg_read(REG_TX_FRAMES, value);
    if (value == 16'h0000 || 16'(value - frames_before) > 16'd2) begin
      fail($sformatf("TX_FRAMES went from %04h to %04h across a write", frames_before, value));
    end

    note("write-one-to-clear interrupt status");
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_GAINED, IRQ_LOCK_GAINED);
    reg_write(REG_IRQ_STATUS, 16'h0000);
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_GAINED, IRQ_LOCK_GAINED);
    reg_write(REG_IRQ_STATUS, ~IRQ_LOCK_GAINED);
    reg_expect(REG_IRQ_STATUS, IRQ_LOCK_GAINED, IRQ_LOCK_GAINED);
    reg_write(REG_IRQ_ENABLE, IRQ_LOCK_GAINED);
    #100;
    if (irq !== 1'b1) begin
      fail("irq low with LOCK_GAINED set and enabled");
    end
    reg_write(REG_IRQ_STATUS, IRQ_LOCK_GAINED);
    reg_expect(REG_IRQ_STATUS, 16'h0000, IRQ_LOCK_GAINED);
    #100;
    if (irq !== 1'b0) begin
      fail("irq high after LOCK_GAINED was cleared");
    end
    reg_write(REG_IRQ_ENABLE, 16'h0000);

    // Stop the DAC clock so that the egress FIFO fills up, and let the
    // integrator climb at the largest gain while the counters are tested
    note("saturate the loop integrator");
    allow_resync();
    reg_write(REG_LOOP_GAIN, 16'h0008);
    vcxo_stopped = 1;

    note("counters clear on any write");
    cable.inject_mode = 2;
    cable.inject_frames = 2;
    wait (cable.inject_frames == 0);
    wait_frames(4);
    reg_read(REG_CORRECTED, value);
    if (value == 16'd0) begin
      fail("CORRECTED did not count");
    end
    reg_read(REG_UNCORRECTABLE, value);
    if (value == 16'd0) begin
      fail("UNCORRECTABLE did not count");
    end
    reg_write(REG_CORRECTED, 16'hFFFF);
    reg_write(REG_UNCORRECTABLE, 16'h5A5A);
    reg_expect(REG_CORRECTED, 16'h0000);
    reg_expect(REG_UNCORRECTABLE, 16'h0000);

    note("wait for the integrator to saturate");
    for (int poll = 0; poll < 96; poll++) begin
      reg_read(REG_LOOP_INTEGRATOR, value);
      if (value == 16'hFFFF) begin
        break;
      end
      wait_ns(512.0 * core_period_ns);
    end
    reg_expect(REG_LOOP_INTEGRATOR, 16'hFFFF);
    reg_expect(REG_EGRESS_FILL, 16'd256);
    vcxo_ctl_pulses = 0;
    wait_ns(64.0 * core_period_ns);
    if (vcxo_ctl !== 1'b1 || vcxo_ctl_pulses > 1) begin
      fail($sformatf("vcxo_ctl not held high by a saturated control (%0d pulses)", vcxo_ctl_pulses));
    end
    vcxo_stopped = 0;
    reg_write(REG_LOOP_GAIN, 16'hFE06);

    note("each domain reset, then an access at once");
    for (int domain = 0; domain < 5; domain++) begin
      allow_resync();
      reg_write(REG_RESET, 16'(1 << domain));
      reg_write(REG_RESET, 16'h0000);
      pattern = 16'($urandom());
      reg_write(REG_TX_TELEMETRY + 7'd3, pattern);
      reg_expect(REG_TX_TELEMETRY + 7'd3, pattern);
      reg_expect(REG_TX_TELEMETRY, values[0]);
      reg_expect(REG_RESET, 16'h0000);
    end

    note("rst_n pulsed during a transfer");
    allow_resync();
    spi_transfer(0, REG_TX_TELEMETRY + 7'd2, 16'h5555, read_back, 10, {1'b0, REG_TX_TELEMETRY + 7'd2, 16'hBEEF});
    clear_telemetry_shadow();
    reg_expect(REG_TX_TELEMETRY + 7'd2, 16'h0000);
    reg_expect(REG_TX_TELEMETRY, 16'h0000);
    reg_write(REG_TX_TELEMETRY + 7'd2, 16'h2468);
    reg_expect(REG_TX_TELEMETRY + 7'd2, 16'h2468);
    wait_lock(1, 400000.0, "lock after rst_n");
  endtask

  // Domain resets in mid-traffic
  task automatic reset_domains(logic [4:0] bits, int core_phase, string what);
    logic [15:0] value;
    note($sformatf("reset %s (RESET %02h), release phase %0d", what, bits, core_phase));
    allow_resync();

    // Start from a random point of the frame, then step the release by
    // whole core cycles
    #(real'($urandom_range(0, FRAME_BYTES)) * core_period_ns);
    @(posedge clk_core);
    #(real'(core_phase) * core_period_ns + real'($urandom_range(0, 999)) / 1000.0 * core_period_ns / 4.0);
    reg_write(REG_RESET, 16'(bits));
    fork
      check_ports_in_domain_reset(bits, $sformatf("while %s is held in reset", what));
    join_none
    reg_write(REG_RESET, 16'h0000);

    if (bits & RESET_ADC) begin
      reg_read(REG_INGRESS_FILL, value);
      if (value > 16'd40) begin
        fail($sformatf("ingress fill %0d just after an ADC reset", value));
      end
    end
    if (bits & RESET_VCXO) begin
      reg_read(REG_EGRESS_FILL, value);
      if (value > 16'd250) begin
        fail($sformatf("egress fill %0d just after a VCXO reset", value));
      end
    end

    // A cut frame grid costs the downlink its lock after four missed frames
    if (bits & (RESET_UPLINK | RESET_DOWNLINK | RESET_LINE_IN)) begin
      wait_lock(0, 6.0 * FRAME_BYTES * core_period_ns, what);
    end
    wait_lock(1, 12.0 * FRAME_BYTES * core_period_ns, what);
    if (bits & RESET_ADC) begin
      settle_ingress(110, 150, ADC_PERIOD_NS);
    end
    wait_dac_locked(12.0 * FRAME_BYTES * core_period_ns, what);
    expect_clean();
    wait_frames(1);

    reg_read(REG_EGRESS_FILL, value);
    if (value < 16'd64 || value > 16'd192) begin
      fail($sformatf("egress fill %0d after %s reset", value, what));
    end
    reg_read(REG_LOOP_INTEGRATOR, value);
    if (value < 16'h1000 || value > 16'hF000) begin
      fail($sformatf("loop integrator %04h after %s reset", value, what));
    end
  endtask

  task automatic test_resets();
    logic [4:0] order [4] = '{RESET_DOWNLINK, RESET_LINE_IN, RESET_ADC, RESET_VCXO};
    string names [4] = '{"downlink", "line-in", "ADC", "VCXO"};
    int pick;
    logic [4:0] swap_bits;
    string swap_name;
    watchdog_ns = 6.0e6;
    bring_up_traffic();

    // Shuffle the order with the seed
    for (int i = 3; i > 0; i--) begin
      pick = $urandom_range(0, i);
      swap_bits = order[i];
      order[i] = order[pick];
      order[pick] = swap_bits;
      swap_name = names[i];
      names[i] = names[pick];
      names[pick] = swap_name;
    end
    for (int i = 0; i < 4; i++) begin
      reset_domains(order[i], $urandom_range(0, 2), names[i]);
    end

    note("VCXO alone, released across its clock period");
    for (int phase = 1; phase < 4; phase++) begin
      reset_domains(RESET_VCXO, phase, "VCXO");
    end

    note("uplink alone, released in each divider phase");
    for (int phase = 0; phase < 3; phase++) begin
      reset_domains(RESET_UPLINK, phase, "uplink");
    end

    note("every domain together");
    reset_domains(5'h1F, $urandom_range(0, 2), "all domains");

    note("rst_n at its minimum length");
    allow_resync();
    #(real'($urandom_range(0, FRAME_BYTES)) * core_period_ns);
    rst_n_drive = 1'b0;
    #(RST_N_MIN_NS / 2.0);
    check_ports_in_rst_n("while rst_n is low");
    #(RST_N_MIN_NS / 2.0);
    rst_n_drive = 1'b1;
    clear_telemetry_shadow();
    #50;
    reg_expect(REG_CONTROL, 16'h0007);
    wait_lock(1, 12.0 * FRAME_BYTES * core_period_ns, "rst_n");
    settle_ingress(110, 150, ADC_PERIOD_NS);
    wait_dac_locked(12.0 * FRAME_BYTES * core_period_ns, "rst_n");
    expect_clean();
    wait_frames(2);
    if (dac_checked < 10000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end
  endtask

  // ADC data moving anywhere in its window
  task automatic test_adc_window();
    watchdog_ns = 2.0e6;
    adc.window_sweep = 1;
    bring_up_traffic();
    clear_counters();
    lock_must_hold = 1;
    wait_frames(6);
    reg_expect(REG_IRQ_STATUS, 16'd0, IRQ_ADC_FRAME_ERROR | IRQ_INGRESS_XRUN | IRQ_EGRESS_XRUN);
    if (dac_checked < 3000) begin
      fail($sformatf("only %0d samples checked at the DAC", dac_checked));
    end
  endtask
