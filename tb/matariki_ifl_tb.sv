// Matariki-IFL chip testbench

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

module matariki_ifl_tb;

  import ifl_tb_reference_pkg::*;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_VERSION = 7'h01;
  localparam logic [6:0] REG_CONTROL = 7'h02;
  localparam logic [6:0] REG_RESET = 7'h03;
  localparam logic [6:0] REG_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_INGRESS_FILL = 7'h07;
  localparam logic [6:0] REG_EGRESS_FILL = 7'h08;
  localparam logic [6:0] REG_CORRECTED = 7'h09;
  localparam logic [6:0] REG_UNCORRECTABLE = 7'h0A;
  localparam logic [6:0] REG_SYNC_ERRORS = 7'h0B;
  localparam logic [6:0] REG_TX_FRAMES = 7'h0C;
  localparam logic [6:0] REG_RX_FRAMES = 7'h0D;
  localparam logic [6:0] REG_JUSTIFICATION = 7'h0E;
  localparam logic [6:0] REG_LOOP_GAIN = 7'h0F;
  localparam logic [6:0] REG_TX_TELEMETRY = 7'h10;
  localparam logic [6:0] REG_RX_TELEMETRY = 7'h18;
  localparam logic [6:0] REG_LOOP_INTEGRATOR = 7'h20;

  localparam logic [15:0] IRQ_LOCK_LOST = 16'h0001;
  localparam logic [15:0] IRQ_LOCK_GAINED = 16'h0002;
  localparam logic [15:0] IRQ_UNCORRECTABLE = 16'h0004;
  localparam logic [15:0] IRQ_INGRESS_XRUN = 16'h0008;
  localparam logic [15:0] IRQ_EGRESS_XRUN = 16'h0010;
  localparam logic [15:0] IRQ_ADC_FRAME_ERROR = 16'h0020;
  localparam logic [15:0] IRQ_LINE_FIFO_ERROR = 16'h0040;
  localparam logic [15:0] IRQ_JUSTIFICATION_ERROR = 16'h0080;

  localparam logic [15:0] STATUS_LOCKED = 16'h0001;
  localparam logic [15:0] STATUS_HUNTING = 16'h0002;
  localparam logic [15:0] STATUS_INGRESS_READY = 16'h0004;
  localparam logic [15:0] STATUS_EGRESS_READY = 16'h0008;

  localparam logic [4:0] RESET_UPLINK = 5'h01;
  localparam logic [4:0] RESET_DOWNLINK = 5'h02;
  localparam logic [4:0] RESET_LINE_IN = 5'h04;
  localparam logic [4:0] RESET_ADC = 5'h08;
  localparam logic [4:0] RESET_VCXO = 5'h10;

  localparam real RST_N_MIN_NS = 65.1;
  localparam real ADC_PERIOD_NS = 32.552;
  localparam real VCXO_PERIOD_NS = 32.552;

  // Chip pins
  wire        adc_clk;
  wire        adc_frame;
  wire [11:0] adc_data;
  wire        vcxo_clk;
  wire        dac_clk;
  wire        dac_frame;
  wire [11:0] dac_data;
  wire        lo_clk;
  wire [11:0] lo_data;
  wire        li_clk;
  wire [11:0] li_data;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        clk_core;
  wire        rst_n;
  wire        irq;
  wire        vcxo_ctl;
  wire        lock;
  wire        test_mode;
  wire        scan_en;

  logic clk_core_drive = 1'b0;
  logic rst_n_drive = 1'b1;
  logic test_mode_drive = 1'b0;
  logic vcxo_clk_drive = 1'b0;
  logic sclk_drive = 1'b0;
  logic cs_n_drive = 1'b1;
  logic mosi_drive = 1'b0;

  assign clk_core = clk_core_drive;
  assign rst_n = rst_n_drive;
  assign vcxo_clk = vcxo_clk_drive;
  assign spi_sclk = sclk_drive;
  assign spi_cs_n = cs_n_drive;
  assign spi_mosi = mosi_drive;
  assign test_mode = test_mode_drive;
  assign scan_en = 1'b0;

  matariki_ifl dut (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_data (adc_data),
    .vcxo_clk (vcxo_clk),
    .dac_clk  (dac_clk),
    .dac_frame(dac_frame),
    .dac_data (dac_data),
    .lo_clk   (lo_clk),
    .lo_data  (lo_data),
    .li_clk   (li_clk),
    .li_data  (li_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .irq      (irq),
    .vcxo_ctl (vcxo_ctl),
    .lock     (lock),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  ifl_tb_adc_source adc (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_data (adc_data)
  );

  ifl_tb_cable cable (
    .lo_clk (lo_clk),
    .lo_data(lo_data),
    .li_clk (li_clk),
    .li_data(li_data)
  );

  // Run state
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 8.6806;
  real   vcxo_period_ns = VCXO_PERIOD_NS;
  bit    vcxo_stopped = 0;
  real   watchdog_ns = 3.0e6;
  int    error_count = 0;
  bit    checks_on = 0;
  bit    lock_must_hold = 0;
  bit    irq_must_stay_low = 0;

  task automatic fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("%0.1f ns ERROR: %s", $realtime, message);
    end
  endtask

  task automatic note(string message);
    $display("%0.1f ns %s: %s", $realtime, test_name, message);
  endtask

  // Generate the core clock from the accumulated edge time, so that the
  // average period is exact at 1 ps resolution
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core_drive = ~clk_core_drive;
    end
  end

  // Generate the free-running VCXO clock
  initial begin
    real edge_ns;
    edge_ns = 3.1;
    forever begin
      edge_ns = edge_ns + vcxo_period_ns / 2.0;
      #(edge_ns - $realtime);
      if (!vcxo_stopped) begin
        vcxo_clk_drive = ~vcxo_clk_drive;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #10000;
    end
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Uplink monitor at the line-out pins

  logic [11:0] lo_rise_half;
  real         lo_word_time [3];
  logic [7:0]  up_history [8];
  logic [7:0]  up_frame [FRAME_BYTES];
  bit          up_aligned = 0;
  int          up_position = 0;
  real         up_frame_start_ns = 0.0;
  real         up_previous_start_ns = 0.0;
  bit          up_disturbed = 1;
  longint      up_frames = 0;
  longint      up_frames_by_count [3] = '{0, 0, 0};
  longint      up_zero_frames = 0;
  real         up_start_log [$];
  int          up_samples_log [$];
  logic [7:0]  tx_telemetry [16];
  logic [7:0]  tx_telemetry_previous [16];
  int          telemetry_settle_frames = 0;

  // Uplink sample order
  bit          up_sample_locked = 0;
  bit          up_resync_allowed = 1;
  logic [23:0] up_last_index = '0;
  longint      up_samples_checked = 0;
  longint      up_resyncs = 0;
  logic [23:0] line_samples [$];

  // Downlink sample order at the DAC
  logic [11:0] dac_i_half;
  logic        dac_i_frame;
  bit          dac_locked = 0;
  bit          dac_resync_allowed = 1;
  longint      dac_checked = 0;
  longint      dac_resyncs = 0;
  longint      dac_zero_idle = 0;
  longint      dac_discarded = 0;
  longint      up_discarded = 0;

  // Frames inverted by the cable
  bit          up_frame_inverted = 0;
  longint      up_inverted_frames = 0;
  int          inverted_sent_samples = 0;
  int          inverted_dac_samples = 0;
  bit          inverted_vote_failed = 0;
  longint      inverted_dac_end = 0;

  initial begin
    reference_init();
    foreach (tx_telemetry[i]) begin
      tx_telemetry[i] = 8'd0;
      tx_telemetry_previous[i] = 8'd0;
    end
  end

  function automatic logic [23:0] following_index(logic [23:0] index);
    logic [23:0] next;
    next = index + 24'd1;
    if (scramble(next) == 24'd0) begin
      next = next + 24'd1;
    end
    return next;
  endfunction

  task automatic expect_at_dac(logic [23:0] word);
    line_samples.push_back(word);
    if (line_samples.size() > 30000) begin
      void'(line_samples.pop_front());
    end
  endtask

  task automatic uplink_sample(logic [23:0] word, bit to_dac = 1);
    logic [23:0] index;
    if (word == 24'd0) begin
      if (up_sample_locked && !up_resync_allowed) begin
        fail("zero sample on the line in steady traffic");
      end
      up_sample_locked = 0;
      if (to_dac) begin
        expect_at_dac(word);
      end
      return;
    end
    index = unscramble(word);
    if (index > adc.sent_index) begin
      fail($sformatf("line carries sample %06h (index %0d) that the ADC never sent, last %06h (index %0d)", word,
                     index, scramble(up_last_index), up_last_index));
    end else if (up_sample_locked && index != following_index(up_last_index)) begin
      if (up_resync_allowed && index > up_last_index) begin
        up_resyncs++;
      end else begin
        fail($sformatf("line sample %0d follows %0d", index, up_last_index));
      end
    end else if (!up_sample_locked && index <= up_last_index) begin
      fail($sformatf("line sample %0d repeats an older one (last %0d)", index, up_last_index));
    end
    up_sample_locked = 1;
    up_last_index = index;
    up_samples_checked++;
    if (to_dac) begin
      expect_at_dac(word);
    end
  endtask

  // Check one whole frame seen at the line-out pins
  // Drop a frame that a reset cut, while a disturbance is expected
  function automatic bit frame_is_cut();
    logic [7:0] codeword [CODEWORD_BYTES];
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < CODEWORD_BYTES; d++) begin
        codeword[d] = up_frame[d * 8 + c];
      end
      if (syndrome_weight(codeword) != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic check_uplink_frame(real start_ns);
    logic [7:0] codeword [CODEWORD_BYTES];
    logic [23:0] slots [545];
    logic [7:0] justify;
    int count;
    int slot;
    int weight;
    bit all_zero;
    bit telemetry_new;
    bit telemetry_old;
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < CODEWORD_BYTES; d++) begin
        codeword[d] = up_frame[d * 8 + c];
      end
      weight = syndrome_weight(codeword);
      if (weight != 0) begin
        fail($sformatf("uplink frame %0d codeword %0d has %0d nonzero syndromes", up_frames, c, weight));
      end
      for (int d = 0; d < DATA_BYTES; d++) begin
        case (byte_kind(c, d))
          KIND_SYNC: begin
            if (codeword[d] != SYNC_WORD[c]) begin
              fail($sformatf("uplink sync byte %0d is %02h", c, codeword[d]));
            end
          end
          KIND_FILL: begin
            if (codeword[d] != fill_byte(d)) begin
              fail($sformatf("uplink fill byte c%0d d%0d is %02h", c, d, codeword[d]));
            end
          end
          KIND_SAMPLE: begin
            slot = sample_slot(c, d);
            if (slot >= 0) begin
              slots[slot] = {codeword[d + 2], codeword[d + 1], codeword[d]};
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Justification copies agree and are valid
    justify = up_frame[8];
    if (up_frame[9] != justify || up_frame[10] != justify) begin
      fail($sformatf("uplink justification copies differ: %02h %02h %02h", up_frame[8], up_frame[9], up_frame[10]));
    end
    count = samples_for_code(justify);
    if (count < 0) begin
      fail($sformatf("uplink justification code %02h", justify));
      count = 544;
    end

    // Telemetry matches the registers, old or new around a write
    telemetry_new = 1;
    telemetry_old = 1;
    for (int k = 0; k < 16; k++) begin
      if (up_frame[(2 + k % 2) * 8 + k / 2] != tx_telemetry[k]) begin
        telemetry_new = 0;
      end
      if (up_frame[(2 + k % 2) * 8 + k / 2] != tx_telemetry_previous[k]) begin
        telemetry_old = 0;
      end
    end
    if (telemetry_settle_frames > 0) begin
      telemetry_settle_frames--;
    end else if (!telemetry_new && !telemetry_old) begin
      fail("uplink telemetry bytes differ from TX_TELEMETRY");
    end

    // Samples in slot order, unused optional slots zero
    all_zero = 1;
    for (int s = 0; s < 545; s++) begin
      if (s < count) begin
        if (slots[s] != 24'd0) begin
          all_zero = 0;
        end
      end else if (slots[s] != 24'd0) begin
        fail($sformatf("uplink unused slot %0d carries %06h", s, slots[s]));
      end
    end
    if (all_zero) begin
      up_zero_frames++;
      if (count != 544) begin
        fail($sformatf("uplink zero frame with %0d samples", count));
      end
    end
    for (int s = 0; s < count; s++) begin
      uplink_sample(slots[s], !up_frame_inverted);
    end

    // Expect an inverted frame at the DAC as received. Every codeword is flagged and passes unchanged, so the
    // DAC gets the inverted slots, as many as the vote on the three inverted copies gives.
    if (up_frame_inverted) begin
      inverted_sent_samples = count;
      inverted_dac_samples = voted_samples(~up_frame[8], ~up_frame[9], ~up_frame[10], inverted_vote_failed);
      for (int s = 0; s < inverted_dac_samples; s++) begin
        expect_at_dac(~slots[s]);
      end
      inverted_dac_end = dac_checked + line_samples.size();
      up_inverted_frames++;
    end
    up_frames++;
    up_frames_by_count[count - 543]++;
    up_start_log.push_back(start_ns);
    up_samples_log.push_back(count);
    if (up_start_log.size() > 400) begin
      void'(up_start_log.pop_front());
      void'(up_samples_log.pop_front());
    end
  endtask

  function automatic bit history_is_sync();
    for (int i = 0; i < 8; i++) begin
      if (up_history[i] != SYNC_WORD[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic uplink_byte(logic [7:0] value, int lane);
    real frame_ns;
    for (int i = 0; i < 7; i++) begin
      up_history[i] = up_history[i + 1];
    end
    up_history[7] = value;
    if (up_aligned) begin
      if (up_position == 0) begin
        up_frame_start_ns = lo_word_time[2];
        up_frame_inverted = cable.frame_inverted;
        if (checks_on && !up_disturbed) begin
          frame_ns = up_frame_start_ns - up_previous_start_ns;
          if (frame_ns < FRAME_BYTES * core_period_ns - 0.5 || frame_ns > FRAME_BYTES * core_period_ns + 0.5) begin
            fail($sformatf("uplink frame took %0.2f ns", frame_ns));
          end
        end
      end
      up_frame[up_position] = value;
      up_position++;
      if (up_position == 8 && !history_is_sync()) begin
        if (checks_on && !up_disturbed) begin
          fail("uplink sync word missing where the frame should start");
        end
        up_aligned = 0;
      end else if (up_position == FRAME_BYTES) begin
        if (checks_on && up_disturbed && frame_is_cut()) begin
          up_discarded++;
          up_aligned = 0;
        end else if (checks_on) begin
          check_uplink_frame(up_frame_start_ns);
        end
        up_previous_start_ns = up_frame_start_ns;
        up_position = 0;
      end
    end else if (lane == 1 && history_is_sync()) begin
      up_aligned = 1;
      up_frame_inverted = 0;
      for (int i = 0; i < 8; i++) begin
        up_frame[i] = SYNC_WORD[i];
      end
      up_position = 8;
      up_frame_start_ns = lo_word_time[0];
      up_previous_start_ns = up_frame_start_ns;
    end
  endtask

  always @(posedge lo_clk) begin
    #1;
    lo_rise_half = lo_data;
    lo_word_time[0] = lo_word_time[1];
    lo_word_time[1] = lo_word_time[2];
    lo_word_time[2] = $realtime - 1.0;
  end

  always @(negedge lo_clk) begin
    logic [23:0] word;
    #1;
    word = {lo_data, lo_rise_half};
    for (int lane = 0; lane < 3; lane++) begin
      uplink_byte(word[8 * lane +: 8], lane);
    end
  end

  // Sample checker at the DAC pins

  task automatic dac_sample(logic [23:0] word);
    int found;
    if (!checks_on) begin
      return;
    end
    if (dac_locked) begin
      if (line_samples.size() == 0) begin
        if (!dac_resync_allowed) begin
          fail("DAC sent a sample before the line carried it");
        end
        dac_locked = 0;
        dac_discarded++;
        return;
      end
      if (word == line_samples[0]) begin
        void'(line_samples.pop_front());
        dac_checked++;
        return;
      end
      if (!dac_resync_allowed) begin
        fail($sformatf("DAC sample %06h, expected %06h", word, line_samples[0]));
      end
      dac_locked = 0;
    end
    if (word == 24'd0) begin
      dac_zero_idle++;
      return;
    end
    found = -1;
    for (int i = 0; i < line_samples.size(); i++) begin
      if (line_samples[i] == word) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      // A frame cut by a reset or a slip may reach the DAC as garbage
      // before lock is lost, which only a disturbance may explain
      if (dac_resync_allowed) begin
        dac_discarded++;
      end else begin
        fail($sformatf("DAC sample %06h was never on the line", word));
      end
      return;
    end
    for (int i = 0; i <= found; i++) begin
      void'(line_samples.pop_front());
    end
    dac_locked = 1;
    dac_resyncs++;
    dac_checked++;
  endtask

  always @(posedge dac_clk) begin
    #(vcxo_period_ns / 4.0);
    dac_i_half = dac_data;
    dac_i_frame = dac_frame;
  end

  always @(negedge dac_clk) begin
    logic [23:0] word;
    #(vcxo_period_ns / 4.0);
    word = {dac_data, dac_i_half};
    if (checks_on && word != 24'd0 && (dac_i_frame !== 1'b1 || dac_frame !== 1'b0)) begin
      fail("dac_frame is not high in the I half and low in the Q half");
    end
    dac_sample(word);
  end

  // Forwarded outputs change only with their clock

  // The timing constraints check each output multiplexer's select path against the same edge of the forwarded clock.
  // That holds only if every data change at the pins falls in the time step of an edge of that clock. A change and
  // its edge can run in either order within the step, so a change without an edge is judged at the next event of
  // a later step.
  realtime lo_clk_edge_ns = -1.0;
  realtime lo_unmatched_ns = -1.0;
  realtime dac_clk_edge_ns = -1.0;
  realtime dac_unmatched_ns = -1.0;
  longint  lo_edge_checks = 0;
  longint  dac_edge_checks = 0;
  logic [11:0] lo_data_before = '0;
  realtime test_mode_change_ns = -1.0;
  bit      domain_reset_written = 0;

  // Exempt the clear to zero while a reset is asserted, which is asynchronous and timed as recovery instead
  function automatic bit cleared_by_reset(logic [12:0] value);
    return (rst_n !== 1'b1 || domain_reset_written) && value === '0;
  endfunction

  task automatic check_lo_edges();
    lo_data_on_lo_clk_edge: assert (lo_unmatched_ns < 0.0 || lo_unmatched_ns == $realtime)
      lo_edge_checks++;
    else begin
      fail($sformatf("lo_data changed at %0.3f ns, with no lo_clk edge then (last at %0.3f ns)", lo_unmatched_ns,
                     lo_clk_edge_ns));
      lo_unmatched_ns = -1.0;
    end
  endtask

  task automatic check_dac_edges();
    dac_data_on_dac_clk_edge: assert (dac_unmatched_ns < 0.0 || dac_unmatched_ns == $realtime)
      dac_edge_checks++;
    else begin
      fail($sformatf("dac_data or dac_frame changed at %0.3f ns, with no dac_clk edge then (last at %0.3f ns)",
                     dac_unmatched_ns, dac_clk_edge_ns));
      dac_unmatched_ns = -1.0;
    end
  endtask

  always @(lo_clk) begin
    check_lo_edges();
    lo_clk_edge_ns = $realtime;
    if (lo_unmatched_ns == $realtime) begin
      lo_unmatched_ns = -1.0;
    end
  end

  // Leave out lo_data[7:0] in test mode and as it changes, since they carry the scan chains then
  always @(test_mode) begin
    test_mode_change_ns = $realtime;
  end

  always @(lo_data) begin
    logic [11:0] watched;
    check_lo_edges();
    watched = (test_mode === 1'b0 && test_mode_change_ns != $realtime) ? 12'hFFF : 12'hF00;
    if ((lo_data & watched) !== (lo_data_before & watched) && lo_clk_edge_ns != $realtime
        && !cleared_by_reset(13'(lo_data & watched))) begin
      lo_unmatched_ns = $realtime;
    end
    lo_data_before = lo_data;
  end

  always @(dac_clk) begin
    check_dac_edges();
    dac_clk_edge_ns = $realtime;
    if (dac_unmatched_ns == $realtime) begin
      dac_unmatched_ns = -1.0;
    end
  end

  always @(dac_data or dac_frame) begin
    check_dac_edges();
    if (dac_clk_edge_ns != $realtime && !cleared_by_reset({dac_frame, dac_data})) begin
      dac_unmatched_ns = $realtime;
    end
  end

  // Count the loop's pulse-density output
  longint vcxo_ctl_pulses = 0;

  always @(posedge vcxo_ctl) begin
    vcxo_ctl_pulses++;
  end

  // Lock, interrupt and MISO watchers
  always @(negedge lock) begin
    if (checks_on && lock_must_hold) begin
      fail("lock dropped");
    end
  end

  always @(posedge irq) begin
    if (checks_on && irq_must_stay_low) begin
      fail("irq rose");
    end
  end

  always @(spi_miso or spi_cs_n) begin
    if (checks_on && spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
      fail("spi_miso is not 0 while spi_cs_n is high");
    end
  end

  // Check the start of every transfer against the SPI multicycle of the functional constraints
  // The constraints time the MISO register's release from spi_cs_n against the falling spi_sclk edge that follows
  // the first rising one, which holds only if spi_sclk is low when spi_cs_n falls.
  longint spi_start_checks = 0;
  realtime spi_cs_fall_ns = -1.0;

  always @(negedge spi_cs_n) begin
    spi_sclk_low_at_cs_fall: assert (spi_sclk === 1'b0)
      spi_start_checks++;
    else
      fail("spi_sclk is not low when spi_cs_n falls");
    spi_cs_fall_ns = $realtime;
  end

  always @(negedge spi_sclk) begin
    if (spi_cs_n === 1'b0 && spi_cs_fall_ns >= 0.0) begin
      spi_first_fall_after_lead: assert ($realtime - spi_cs_fall_ns >= 45.0)
      else
        fail($sformatf("first falling spi_sclk edge %0.3f ns after spi_cs_n fell", $realtime - spi_cs_fall_ns));
      spi_cs_fall_ns = -1.0;
    end
  end

  // SPI master, mode 0, 20 MHz

  bit  spi_busy = 0;
  real spi_half_ns = 25.0;
  real spi_lead_ns = 25.0;
  real spi_trail_ns = 25.0;
  real spi_high_ns = 50.0;

  // Run one transfer; reset_at_bit >= 0 pulses rst_n at that bit
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data, input int reset_at_bit = -1,
                              input logic [23:0] tail = 24'd0);
    logic [31:0] shift;
    int bits;
    wait (!spi_busy);
    spi_busy = 1;
    bits = read ? 32 : 24;
    shift = read ? {1'b1, address, 24'd0} : {1'b0, address, write_data, 8'd0};
    read_data = '0;
    cs_n_drive = 1'b0;
    mosi_drive = shift[31];
    #(spi_lead_ns);
    for (int i = 0; i < bits; i++) begin
      sclk_drive = 1'b1;
      if (read && i >= 16) begin
        read_data[31 - i] = spi_miso;
      end else if (checks_on && spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b during bit %0d of the command", spi_miso, i));
      end
      #(spi_half_ns);
      sclk_drive = 1'b0;
      if (i == reset_at_bit) begin
        // Pulse rst_n for its minimum, then send a well-formed write, which
        // must be ignored because the transfer was interrupted
        #(spi_half_ns);
        rst_n_drive = 1'b0;
        #(RST_N_MIN_NS);
        rst_n_drive = 1'b1;
        #(spi_half_ns);
        shift = {tail, 8'd0};
        bits = i + 1 + 24;
        for (int j = 0; j < 24; j++) begin
          mosi_drive = shift[31 - j];
          #(spi_half_ns);
          sclk_drive = 1'b1;
          #(spi_half_ns);
          sclk_drive = 1'b0;
        end
        break;
      end
      if (i < bits - 1) begin
        mosi_drive = shift[30 - i];
        #(spi_half_ns);
      end
    end
    #(spi_trail_ns);
    cs_n_drive = 1'b1;
    mosi_drive = 1'b0;
    #(spi_high_ns);
    spi_busy = 0;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    if (address == REG_RESET && value[4:0] != 5'd0) begin
      domain_reset_written = 1;
    end
    spi_transfer(0, address, value, unused);
    if (address == REG_RESET && value[4:0] == 5'd0) begin
      domain_reset_written = 0;
    end
    if (address >= REG_TX_TELEMETRY && address < REG_TX_TELEMETRY + 8) begin
      tx_telemetry_previous = tx_telemetry;
      telemetry_settle_frames = 3;
      tx_telemetry[2 * (address - REG_TX_TELEMETRY)] = value[7:0];
      tx_telemetry[2 * (address - REG_TX_TELEMETRY) + 1] = value[15:8];
    end
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1, address, 16'd0, value);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] expected, logic [15:0] mask = 16'hFFFF);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %02h reads %04h, expected %04h (mask %04h)", address, value, expected, mask));
    end
  endtask

  // Port levels while a reset is held

  task automatic expect_port(string name, logic [11:0] value, logic [11:0] expected, string what);
    if (value !== expected) begin
      fail($sformatf("%s is %0h, expected %0h, %s", name, value, expected, what));
    end
  endtask

  // Check the ports that rst_n holds, while it is low
  task automatic check_ports_in_rst_n(string what);
    expect_port("lo_clk", 12'(lo_clk), 12'd0, what);
    expect_port("lo_data", lo_data, 12'd0, what);
    expect_port("dac_data", dac_data, 12'd0, what);
    expect_port("dac_frame", 12'(dac_frame), 12'd0, what);
    expect_port("spi_miso", 12'(spi_miso), 12'd0, what);
    expect_port("irq", 12'(irq), 12'd0, what);
    expect_port("lock", 12'(lock), 12'd0, what);
    expect_port("vcxo_ctl", 12'(vcxo_ctl), 12'd0, what);
  endtask

  // Check the ports that a RESET bit holds, over most of a held reset
  task automatic check_ports_in_domain_reset(logic [4:0] bits, string what);
    bit lo_clk_seen [2];
    lo_clk_seen = '{0, 0};
    #300;
    repeat (60) begin
      #13.3;
      lo_clk_seen[lo_clk] = 1;
      if (bits & RESET_UPLINK) begin
        expect_port("lo_data", lo_data, 12'd0, what);
      end
      if (bits & RESET_DOWNLINK) begin
        expect_port("lock", 12'(lock), 12'd0, what);
        expect_port("vcxo_ctl", 12'(vcxo_ctl), 12'd0, what);
        expect_port("dac_data", dac_data, 12'd0, what);
      end
      if (bits & RESET_VCXO) begin
        expect_port("dac_data", dac_data, 12'd0, what);
      end
    end
    if (!lo_clk_seen[0] || !lo_clk_seen[1]) begin
      fail($sformatf("lo_clk stopped, %s", what));
    end
  endtask

  // Waits

  task automatic wait_ns(real duration_ns);
    #(duration_ns);
  endtask

  task automatic wait_frames(int count);
    longint target;
    target = up_frames + count;
    wait (up_frames >= target);
  endtask

  task automatic wait_lock(bit level, real timeout_ns, string what);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (lock !== level && $realtime < deadline) begin
      #200;
    end
    if (lock !== level) begin
      fail($sformatf("lock did not become %0d within %0.0f ns (%s)", level, timeout_ns, what));
    end
  endtask

  task automatic wait_dac_locked(real timeout_ns, string what);
    real deadline;
    longint start;
    deadline = $realtime + timeout_ns;
    start = dac_checked;
    while (!(dac_locked && dac_checked > start + 600) && $realtime < deadline) begin
      #500;
    end
    if (!dac_locked) begin
      fail($sformatf("DAC samples did not follow the line within %0.0f ns (%s)", timeout_ns, what));
    end
  endtask

  task automatic allow_resync();
    up_resync_allowed = 1;
    dac_resync_allowed = 1;
    up_disturbed = 1;
  endtask

  task automatic expect_clean();
    up_resync_allowed = 0;
    dac_resync_allowed = 0;
    up_disturbed = 0;
  endtask

  // Bring the chip out of reset with traffic running
  task automatic start_chip();
    logic [15:0] ignored;
    allow_resync();
    adc.running = 1;
    rst_n_drive = 1'b0;

    // Read once while rst_n is low, which the chip ignores. The SPI clock
    // edges apply the shift logic's clear, whose level alone does not act in
    // simulation from a random start state.
    spi_transfer(1, REG_ID, 16'd0, ignored);
    #(RST_N_MIN_NS + 100.0 + real'($urandom_range(0, 9000)) / 1000.0);
    rst_n_drive = 1'b1;
    #200;
    checks_on = 1;
    note("reset released");
  endtask

  // Keep the ingress FIFO near half fill, since the justification rule
  // only moves it by one sample a frame
  task automatic settle_ingress(int low, int high, real base_period_ns = ADC_PERIOD_NS);
    logic [15:0] fill;
    int rounds;
    rounds = 0;
    reg_read(REG_INGRESS_FILL, fill);
    while ((fill < low || fill > high) && rounds < 400) begin
      adc.period_ns = (fill < low) ? base_period_ns * 0.85 : base_period_ns * 1.15;
      #1000;
      reg_read(REG_INGRESS_FILL, fill);
      rounds++;
    end
    adc.period_ns = base_period_ns;
    note($sformatf("ingress fill %0d", fill));
  endtask

  task automatic bring_up_traffic();
    start_chip();
    wait_lock(1, 400000.0, "first lock");
    settle_ingress(110, 150);
    wait_dac_locked(400000.0, "first samples");
    wait_frames(2);
    expect_clean();
    note($sformatf("traffic running, %0d frames, %0d samples checked at the DAC", up_frames, dac_checked));
  endtask

  // Measure throughput over a window of whole frames
  real window_coded_mbps;
  real window_sample_mbps;

  task automatic measure_window(int frames);
    real start_ns;
    real end_ns;
    logic [15:0] rx_start;
    logic [15:0] rx_end;
    longint up_start_frames;
    longint dac_start;
    int first;
    int last;
    real up_coded;
    real up_samples;
    real down_coded;
    real down_samples;
    longint sample_sum;

    // Open the window just after a frame completes, so that both counters
    // stand at the same phase of the frame
    wait_frames(1);
    reg_read(REG_RX_FRAMES, rx_start);
    start_ns = $realtime;
    up_start_frames = up_frames;
    dac_start = dac_checked;
    wait_frames(frames);
    reg_read(REG_RX_FRAMES, rx_end);
    end_ns = $realtime;

    // Uplink from the frame starts seen at the pins
    last = up_start_log.size() - 1;
    first = last - frames;
    sample_sum = 0;
    for (int i = first; i < last; i++) begin
      sample_sum += up_samples_log[i];
    end
    up_coded = real'(frames) * FRAME_BYTES * 8.0 * 1000.0 / (up_start_log[last] - up_start_log[first]);
    up_samples = real'(sample_sum) * 24.0 * 1000.0 / (up_start_log[last] - up_start_log[first]);

    // Downlink from the frames received and the samples checked at the DAC
    down_coded = up_coded * real'(16'(rx_end - rx_start)) / real'(up_frames - up_start_frames);
    down_samples = real'(dac_checked - dac_start) * 24.0 * 1000.0 / (end_ns - start_ns);
    note($sformatf("uplink %0.2f Mb/s coded, %0.2f Mb/s samples", up_coded, up_samples));
    note($sformatf("downlink %0.2f Mb/s coded (%0d of %0d frames), %0.2f Mb/s samples", down_coded,
                   16'(rx_end - rx_start), up_frames - up_start_frames, down_samples));
    window_coded_mbps = (up_coded < down_coded) ? up_coded : down_coded;
    window_sample_mbps = (up_samples < down_samples) ? up_samples : down_samples;
  endtask

  task automatic check_telemetry_round_trip();
    for (int j = 0; j < 8; j++) begin
      reg_expect(REG_RX_TELEMETRY + 7'(j), {tx_telemetry[2 * j + 1], tx_telemetry[2 * j]});
    end
  endtask

  // Follow the registers back to their reset values after rst_n
  task automatic clear_telemetry_shadow();
    foreach (tx_telemetry[k]) begin
      tx_telemetry[k] = 8'h00;
      tx_telemetry_previous[k] = 8'h00;
    end
    telemetry_settle_frames = 3;
  endtask

  task automatic clear_counters();
    reg_write(REG_CORRECTED, 16'd0);
    reg_write(REG_UNCORRECTABLE, 16'd0);
    reg_write(REG_SYNC_ERRORS, 16'd0);
    reg_write(REG_IRQ_STATUS, 16'hFFFF);
  endtask

  `include "tb/ifl_tb_tests.svh"

  task automatic finish_run();
    note($sformatf("%0d uplink frames (%0d/%0d/%0d of 543/544/545), %0d line samples, %0d DAC samples checked",
                   up_frames, up_frames_by_count[0], up_frames_by_count[1], up_frames_by_count[2],
                   up_samples_checked, dac_checked));
    note($sformatf("%0d cut frames dropped at line-out, %0d DAC samples dropped around disturbances",
                   up_discarded, dac_discarded));
    check_lo_edges();
    check_dac_edges();
    if (lo_edge_checks == 0 || dac_edge_checks == 0) begin
      fail($sformatf("edge assertions ran %0d times at lo_data and %0d at dac_data", lo_edge_checks, dac_edge_checks));
    end
    if (spi_start_checks == 0) begin
      fail("no SPI transfer started, so spi_sclk_low_at_cs_fall never ran");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // Pull rst_n low with an edge, since in simulation an asynchronous clear
    // acts only on its edge, whatever the start state
    #1;
    rst_n_drive = 1'b0;
    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "justification": test_justification();
      "sync": test_sync();
      "spi": test_spi();
      "resets": test_resets();
      "adc_window": test_adc_window();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
