// Closed VCXO loop at the chip pins

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

module ifl_loop_tb;

  import ifl_tb_reference_pkg::*;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_EGRESS_FILL = 7'h08;
  localparam logic [6:0] REG_LOOP_GAIN = 7'h0F;
  localparam logic [6:0] REG_LOOP_INTEGRATOR = 7'h20;

  localparam logic [15:0] IRQ_LOCK_LOST = 16'h0001;
  localparam logic [15:0] IRQ_UNCORRECTABLE = 16'h0004;
  localparam logic [15:0] IRQ_EGRESS_XRUN = 16'h0010;
  localparam logic [15:0] IRQ_WATCHED = IRQ_LOCK_LOST | IRQ_EGRESS_XRUN;

  localparam real RST_N_LOW_NS = 200.0;
  localparam int  FRAME_CYCLES = 2040;
  localparam real FILL_TARGET = 128.0;

  localparam logic [7:0] GENERATOR [17] = '{8'h01, 8'h3B, 8'h0D, 8'h68, 8'hBD, 8'h44, 8'hD1, 8'h1E, 8'h08,
                                            8'hA3, 8'h41, 8'h29, 8'hE5, 8'h62, 8'h32, 8'h24, 8'h3B};

  // Far end: its ADC off nominal, and its ingress fill at the first frame
  // The fill starts at the 545-sample threshold, where a far end that has run at this offset for a while sits.
  localparam real FAR_OFFSET_PPM = 1000.0;
  localparam real FAR_START_FILL = 159.5;

  // Board: VCXO pulled +-8% over density 0 to 1, behind a first-order RC filter on vcxo_ctl
  // The pull is far beyond a real VCXO's, so that the loop settles within a short run: 75 Hz per control LSB.
  // The 20 kHz corner lies 12 times above the acquisition gear's crossover (1.6 kHz), where it costs under 5 degrees
  // of phase margin, and still smooths the modulator's 7.2 MHz steps.
  localparam real VCXO_NOMINAL_HZ = 30.72e6;
  localparam real VCXO_PULL = 0.08;
  localparam real FILTER_HZ = 20.0e3;
  localparam real FILTER_TAU_NS = 1.0e9 / (2.0 * 3.14159265358979 * FILTER_HZ);

  // Loop gains: DWELL_SHIFT 4, KI_SHIFT 6, KP_SHIFT 7
  // With this board the acquisition gear has a natural frequency of 5,800 rad/s and the tracking gear 730 rad/s, both
  // at a damping ratio of 0.82. The 15 quiet windows before tracking let the acquisition transient decay first.
  localparam logic [15:0] LOOP_GAIN_VALUE = 16'h4607;

  // Run length and the stretches that the settled checks cover, from the first sample at the DAC
  localparam real RUN_NS = 1.8e6;
  localparam real XRUN_NS = 40.0e3;
  localparam real XRUN_FAST = 0.10;
  localparam real SETTLE_NS = 0.8e6;
  localparam real TRACK_NS = 1.0e6;

  // Tolerances of the settled stretch
  // In the tracking gear a window moves LOOP_INTEGRATOR by under 1 at KI_SHIFT 6, since |S| stays below 16,384 there.
  localparam real WINDOW_PPM = 300.0;
  localparam real MEAN_PPM = 40.0;
  localparam real FILL_WINDOW_TOLERANCE = 6.0;
  localparam real FILL_MEAN_TOLERANCE = 1.0;
  localparam int  INTEGRATOR_TOLERANCE = 25;
  localparam int  INTEGRATOR_STEP = 2;

  // Chip pins
  wire        adc_clk;
  wire        adc_frame;
  wire [11:0] adc_data;
  wire        dac_clk;
  wire        dac_frame;
  wire [11:0] dac_data;
  wire        lo_clk;
  wire [11:0] lo_data;
  wire        li_clk;
  wire [11:0] li_data;
  wire        spi_miso;
  wire        irq;
  wire        vcxo_ctl;
  wire        lock;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic vcxo_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  // Far-end line data in place of the chip's own line-out data
  logic [11:0] line_data = '0;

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
    .test_mode(1'b0),
    .scan_en  (1'b0)
  );

  ifl_tb_adc_source adc (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_data (adc_data)
  );

  ifl_tb_cable cable (
    .lo_clk (lo_clk),
    .lo_data(line_data),
    .li_clk (li_clk),
    .li_data(li_data)
  );

  real core_period_ns = 8.6806;
  int  error_count = 0;
  bit  report_all = 1'b0;

  // Show the first 30 errors of the run, and every error of the final checks
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30 || report_all) begin
      $display("%0.1f ns ERROR: %s", $realtime, message);
    end
  endfunction

  // Generate the core clock from the accumulated edge time
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
    end
  end

  // Filter vcxo_ctl exactly between its edges
  real filter_level = 0.5;
  real filter_ns = 0.0;
  bit  control_high = 1'b0;

  function automatic void advance_filter();
    real target;
    target = control_high ? 1.0 : 0.0;
    filter_level = target + (filter_level - target) * $exp((filter_ns - $realtime) / FILTER_TAU_NS);
    filter_ns = $realtime;
  endfunction

  always @(vcxo_ctl) begin
    advance_filter();
    control_high = (vcxo_ctl === 1'b1);
  end

  // Drive vcxo_clk at the frequency that the filter output sets at each edge
  real vcxo_hz = VCXO_NOMINAL_HZ;
  bit  vcxo_forced = 1'b0;

  initial begin
    real edge_ns;
    edge_ns = 3.1;
    forever begin
      #(edge_ns - $realtime);
      vcxo_clk = ~vcxo_clk;
      advance_filter();
      vcxo_hz = VCXO_NOMINAL_HZ * (1.0 + (vcxo_forced ? XRUN_FAST : VCXO_PULL * (2.0 * filter_level - 1.0)));
      edge_ns = edge_ns + 0.5e9 / vcxo_hz;
    end
  end

  // Stop a run that hangs
  initial begin
    #(RUN_NS + XRUN_NS + 0.2e6);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Far-end ingress: samples written at the far-end ADC rate, 543, 544 or 545 read a frame by the fill
  // The far end's core runs off the same cable reference as the chip's, so its frames last 2040 core cycles.
  real    far_hz = 0.0;
  real    far_start_ns = -1.0;
  longint far_read = 0;
  longint far_fill = 0;
  int     far_counts [3] = '{0, 0, 0};

  function automatic int far_samples();
    real written;
    if (far_start_ns < 0.0) begin
      far_start_ns = $realtime;
    end
    written = FAR_START_FILL + ($realtime - far_start_ns) * far_hz * 1.0e-9;
    far_fill = longint'($floor(written)) - far_read;
    if (far_fill >= 160) begin
      return 545;
    end
    if (far_fill < 96) begin
      return 543;
    end
    return 544;
  endfunction

  // Build one frame: data bytes by the frame layout, parity by the generator, bytes interleaved to depth 8
  // Sample words carry their index scrambled; the word is zero only at index 12,625,066, far past any run.
  logic [7:0] line_bytes [FRAME_BYTES];

  function automatic void build_frame(int f);
    logic [7:0] codeword [CODEWORD_BYTES];
    logic [7:0] parity [PARITY_BYTES];
    logic [7:0] feedback;
    logic [7:0] code;
    logic [23:0] word;
    int samples;
    int slot;
    samples = far_samples();
    far_counts[samples - 543]++;
    code = (samples == 543) ? JUSTIFY_543 : (samples == 545) ? JUSTIFY_545 : JUSTIFY_544;
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < DATA_BYTES; d++) begin
        case (byte_kind(c, d))
          KIND_SYNC: codeword[d] = SYNC_WORD[c];
          KIND_JUSTIFY: codeword[d] = code;
          KIND_TELEMETRY: codeword[d] = 8'(f * 16 + 2 * c + d - 2);
          KIND_FILL: codeword[d] = fill_byte(d);
          default: begin
            slot = sample_slot(c, d);
            if (slot >= 0) begin
              word = (slot < samples) ? scramble(24'(far_read + longint'(slot) + 1)) : 24'd0;
              codeword[d] = word[7:0];
              codeword[d + 1] = word[15:8];
              codeword[d + 2] = word[23:16];
              d += 2;
            end
          end
        endcase
      end

      // Divide by the generator, x^15 coefficient first
      parity = '{default: 8'd0};
      for (int d = 0; d < DATA_BYTES; d++) begin
        feedback = codeword[d] ^ parity[0];
        for (int i = 0; i < PARITY_BYTES - 1; i++) begin
          parity[i] = parity[i + 1] ^ gf_mul(feedback, GENERATOR[i + 1]);
        end
        parity[PARITY_BYTES - 1] = gf_mul(feedback, GENERATOR[PARITY_BYTES]);
      end
      for (int i = 0; i < PARITY_BYTES; i++) begin
        codeword[DATA_BYTES + i] = parity[i];
      end
      for (int d = 0; d < CODEWORD_BYTES; d++) begin
        line_bytes[d * 8 + c] = codeword[d];
      end
    end
    far_read += longint'(samples);
  endfunction

  // Send frames in line words, rising half first, on the chip's line-out clock
  int          frame_sent = -1;
  int          word_sent = 0;
  logic [23:0] line_word = '0;

  always @(posedge lo_clk) begin
    if (rst_n) begin
      if (frame_sent < 0 || word_sent == FRAME_BYTES / 3) begin
        frame_sent++;
        word_sent = 0;
        build_frame(frame_sent);
      end
      line_word = {line_bytes[3 * word_sent + 2], line_bytes[3 * word_sent + 1], line_bytes[3 * word_sent]};
      word_sent++;
    end
    line_data = line_word[11:0];
  end

  always @(negedge lo_clk) begin
    line_data = line_word[23:12];
  end

  // Check every sample at the DAC pins against the far end's ADC sequence
  localparam real DAC_SAMPLE_NS = 8.0;

  logic [11:0] dac_i_half = '0;
  bit          dac_started = 1'b0;
  realtime     dac_start_ns = -1.0;
  longint      dac_next = 0;
  longint      dac_checked = 0;
  int          dac_gaps = 0;
  bit          xrun_phase = 1'b0;
  int          xrun_gaps = 0;

  always @(posedge dac_clk) begin
    #(DAC_SAMPLE_NS);
    dac_i_half = dac_data;
  end

  always @(negedge dac_clk) begin
    logic [23:0] word;
    longint index;
    #(DAC_SAMPLE_NS);
    word = {dac_data, dac_i_half};
    if (!dac_started && !$isunknown(word) && word != 24'd0) begin
      index = longint'(unscramble(word));
      if (index < 1 || index > far_read) begin
        fail($sformatf("DAC sample %06h was never sent", word));
      end else begin
        if (dac_start_ns < 0.0) begin
          dac_start_ns = $realtime;
          $display("DAC: first sample at %0.1f ns, far-end sample %0d", $realtime, index);
        end else if (error_count <= 30) begin
          $display("DAC: in order again at %0.1f ns from far-end sample %0d", $realtime, index);
        end
        dac_started = 1'b1;
        dac_next = index;
      end
    end
    if (dac_started) begin
      if (word === 24'd0 && xrun_phase) begin
        xrun_gaps++;
        dac_started = 1'b0;
      end else if (word === 24'd0) begin
        fail($sformatf("DAC sample zero, expected far-end sample %0d", dac_next));
        dac_gaps++;
        dac_started = 1'b0;
      end else if (word !== scramble(24'(dac_next))) begin
        fail($sformatf("DAC sample %06h (far-end sample %0d), expected far-end sample %0d", word, unscramble(word),
                       dac_next));
        dac_started = 1'b0;
      end else begin
        dac_next++;
        dac_checked++;
      end
    end
  end

  // Count dac_clk edges in each window
  int      window_edges = 0;
  realtime window_first_ns = 0.0;
  realtime window_last_ns = 0.0;

  always @(posedge dac_clk) begin
    window_edges++;
    if (window_edges == 1) begin
      window_first_ns = $realtime;
    end
    window_last_ns = $realtime;
  end

  // Report lock, and stop on any watched interrupt once it is enabled
  bit irq_armed = 1'b0;

  always @(posedge lock) begin
    $display("loop: locked at %0.1f ns, in far-end frame %0d", $realtime, frame_sent);
  end

  always @(posedge irq) begin
    if (irq_armed) begin
      fail("irq raised");
    end
  end

  // SPI master, mode 0, 20 MHz
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [31:0] shift;
    int bits;
    bits = read ? 32 : 24;
    shift = read ? {1'b1, address, 24'd0} : {1'b0, address, write_data, 8'd0};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[31];
    #25;
    for (int i = 0; i < bits; i++) begin
      spi_sclk = 1'b1;
      if (read && i >= 16) begin
        read_data[31 - i] = spi_miso;
      end
      #25;
      spi_sclk = 1'b0;
      if (i < bits - 1) begin
        spi_mosi = shift[30 - i];
        #25;
      end
    end
    #25;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #50;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(0, address, value, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1, address, 16'd0, value);
  endtask

  // Figures of each window
  real window_ns [$];
  real window_ppm [$];
  real window_fill [$];
  int  window_integrator [$];

  int integrator_expected = 0;
  int settled_first = -1;
  int tracking_first = -1;

  // Read LOOP_INTEGRATOR, then EGRESS_FILL at random spacing to the window's end, then measure dac_clk
  task automatic run_window(realtime end_ns, output real fill, output int integrator);
    logic [15:0] value;
    real fill_sum;
    int reads;
    reg_read(REG_LOOP_INTEGRATOR, value);
    integrator = int'(value);
    fill_sum = 0.0;
    reads = 0;
    while ($realtime + 2000.0 < end_ns) begin
      #($urandom_range(0, 300));
      reg_read(REG_EGRESS_FILL, value);
      fill_sum += real'(value[8:0]);
      reads++;
    end
    fill = fill_sum / real'(reads);
    #(end_ns - $realtime);
  endtask

  // Check each window of the settled stretch as it ends
  task automatic check_window(int k);
    real since_ns;
    since_ns = window_ns[k] - dac_start_ns;
    if (dac_start_ns < 0.0 || since_ns < SETTLE_NS) begin
      return;
    end
    if (settled_first < 0) begin
      settled_first = k;
      $display("loop: settled checks from window %0d on", k);
    end
    if (window_ppm[k] > WINDOW_PPM || window_ppm[k] < -WINDOW_PPM) begin
      fail($sformatf("window %0d: dac_clk %0.1f ppm from the far-end ADC rate, limit %0.0f", k, window_ppm[k],
                     WINDOW_PPM));
    end
    if (window_fill[k] > FILL_TARGET + FILL_WINDOW_TOLERANCE ||
        window_fill[k] < FILL_TARGET - FILL_WINDOW_TOLERANCE) begin
      fail($sformatf("window %0d: EGRESS_FILL averages %0.2f", k, window_fill[k]));
    end
    if (since_ns >= TRACK_NS && k > 0) begin
      if (tracking_first < 0) begin
        tracking_first = k;
        $display("loop: tracking gear checks from window %0d on", k);
      end
      if (window_integrator[k] - window_integrator[k - 1] > INTEGRATOR_STEP ||
          window_integrator[k - 1] - window_integrator[k] > INTEGRATOR_STEP) begin
        fail($sformatf("window %0d: LOOP_INTEGRATOR moved from %0d to %0d, more than the tracking gear can in a window",
                       k, window_integrator[k - 1], window_integrator[k]));
      end
    end
  endtask

  // Check the settled stretch as a whole
  task automatic check_settled();
    real ppm_sum;
    real fill_sum;
    int integrator_sum;
    int step;
    int step_largest;
    int windows;
    int last_out;
    int tail;
    ppm_sum = 0.0;
    fill_sum = 0.0;
    windows = 0;
    last_out = -1;
    step_largest = 0;
    for (int k = 0; k < window_ns.size(); k++) begin
      if (window_ns[k] >= dac_start_ns && (window_ppm[k] > WINDOW_PPM || window_ppm[k] < -WINDOW_PPM)) begin
        last_out = k;
      end
      if (window_ns[k] - dac_start_ns >= SETTLE_NS) begin
        ppm_sum += window_ppm[k];
        fill_sum += window_fill[k];
        windows++;
      end
      if (tracking_first >= 0 && k >= tracking_first) begin
        step = window_integrator[k] - window_integrator[k - 1];
        step_largest = (step > step_largest) ? step : (-step > step_largest) ? -step : step_largest;
      end
    end
    if (last_out + 1 < window_ns.size()) begin
      $display("loop: dac_clk within %0.0f ppm of the far-end ADC rate from window %0d, %0.3f ms after the DAC started",
               WINDOW_PPM, last_out + 1, (window_ns[last_out + 1] - dac_start_ns) * 1.0e-6);
    end
    if (windows < 16 || tracking_first < 0 || window_ns.size() - tracking_first < 16) begin
      fail($sformatf("the run is too short: %0d windows settled, tracking checks from window %0d", windows,
                     tracking_first));
      return;
    end

    // Mean frequency and fill
    $display("loop: %0d settled windows: dac_clk %0.1f ppm from the far-end ADC rate on average, limit %0.0f",
             windows, ppm_sum / windows, MEAN_PPM);
    if (ppm_sum / windows > MEAN_PPM || ppm_sum / windows < -MEAN_PPM) begin
      fail("dac_clk did not converge to the far-end ADC rate");
    end
    $display("loop: %0d settled windows: EGRESS_FILL %0.2f on average, limit %0.0f +- %0.1f", windows,
             fill_sum / windows, FILL_TARGET, FILL_MEAN_TOLERANCE);
    if (fill_sum / windows > FILL_TARGET + FILL_MEAN_TOLERANCE ||
        fill_sum / windows < FILL_TARGET - FILL_MEAN_TOLERANCE) begin
      fail("the egress fill did not settle at 128");
    end

    // Integrator steps in the tracking gear, and the last eight reads
    $display("loop: LOOP_INTEGRATOR moved by at most %0d a window over the last %0d windows, limit %0d",
             step_largest, window_ns.size() - tracking_first, INTEGRATOR_STEP);
    tail = 8;
    integrator_sum = 0;
    for (int k = window_ns.size() - tail; k < window_ns.size(); k++) begin
      integrator_sum += window_integrator[k];
    end
    $display("loop: LOOP_INTEGRATOR ends at %0d, %0d puts the VCXO at the far-end ADC rate, limit +- %0d",
             integrator_sum / tail, integrator_expected, INTEGRATOR_TOLERANCE);
    if (integrator_sum / tail > integrator_expected + INTEGRATOR_TOLERANCE ||
        integrator_sum / tail < integrator_expected - INTEGRATOR_TOLERANCE) begin
      fail("LOOP_INTEGRATOR did not end at the far-end ADC rate");
    end
  endtask

  initial begin
    logic [15:0] value;
    realtime start_ns;
    realtime end_ns;
    real fill;
    int integrator;
    real ppm;
    int k;

    // Far-end rate on the core's own reference, and the integrator that puts the VCXO there
    far_hz = 1.0e9 / core_period_ns * (30.72 / 115.2) * (1.0 + FAR_OFFSET_PPM * 1.0e-6);
    integrator_expected = int'(65536.0 * (0.5 + (far_hz / VCXO_NOMINAL_HZ - 1.0) / (2.0 * VCXO_PULL)));
    $display("test closed VCXO loop: far-end ADC %0.0f ppm (%0.1f Hz), VCXO pull %0.0f ppm, filter corner %0.0f kHz",
             FAR_OFFSET_PPM, far_hz, VCXO_PULL * 1.0e6, FILTER_HZ * 1.0e-3);
    reference_init();
    adc.running = 1;

    // Clock the SPI shift logic once while rst_n is low, so that its clear acts from any start state
    spi_transfer(1, REG_ID, 16'd0, value);
    #(RST_N_LOW_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
    start_ns = $realtime;
    #100;

    // Gains and interrupts
    reg_write(REG_LOOP_GAIN, LOOP_GAIN_VALUE);
    reg_read(REG_LOOP_GAIN, value);
    $display("loop: LOOP_GAIN reads %04h, written %04h", value, LOOP_GAIN_VALUE);
    if (value !== LOOP_GAIN_VALUE) begin
      fail("LOOP_GAIN does not read back what was written");
    end
    reg_write(REG_IRQ_ENABLE, IRQ_WATCHED);
    irq_armed = 1'b1;

    // Measure each window from the release of rst_n
    k = 0;
    end_ns = start_ns + real'(FRAME_CYCLES) * core_period_ns;
    while (end_ns < start_ns + RUN_NS) begin
      window_edges = 0;
      run_window(end_ns, fill, integrator);
      ppm = 0.0;
      if (window_edges > 1) begin
        ppm = (real'(window_edges - 1) * 1.0e9 / (window_last_ns - window_first_ns) / far_hz - 1.0) * 1.0e6;
      end
      window_ns.push_back(end_ns);
      window_ppm.push_back(ppm);
      window_fill.push_back(fill);
      window_integrator.push_back(integrator);
      $display("loop: window %0d to %0.3f ms%s: dac_clk %0.1f ppm off the far end, EGRESS_FILL %0.2f, integrator %0d", k,
               end_ns * 1.0e-6, lock ? "" : " (unlocked)", ppm, fill, integrator);
      check_window(k);
      k++;
      end_ns = end_ns + real'(FRAME_CYCLES) * core_period_ns;
    end

    // Settled figures and the sample count
    report_all = 1'b1;
    if (dac_start_ns < 0.0) begin
      fail("no sample reached the DAC");
    end else begin
      check_settled();
    end
    $display("DAC: %0d samples checked, far end framed %0d (frames of 543, 544, 545: %0d, %0d, %0d)", dac_checked,
             far_read, far_counts[0], far_counts[1], far_counts[2]);
    if (!dac_started || far_read - dac_next > 3 * 545) begin
      fail("the DAC samples stopped short of the far end's");
    end

    // Interrupts of the whole run
    // Zero samples after the first one mean that the DAC side found the egress FIFO empty, which must set EGRESS_XRUN.
    reg_read(REG_IRQ_STATUS, value);
    $display("loop: IRQ_STATUS reads %04h, irq %b", value, irq);
    if ((value & (IRQ_WATCHED | IRQ_UNCORRECTABLE)) !== 16'd0 || irq !== 1'b0) begin
      fail("EGRESS_XRUN, LOCK_LOST or UNCORRECTABLE raised");
    end
    if (dac_gaps > 0 && (value & IRQ_EGRESS_XRUN) == 16'd0) begin
      fail($sformatf("the DAC sent zero samples %0d times after its first sample, and EGRESS_XRUN is clear", dac_gaps));
    end

    // Run the egress FIFO empty with the VCXO forced 10% fast, which must set EGRESS_XRUN and raise irq
    // The DAC side then sends zero samples until the FIFO holds 128 again.
    irq_armed = 1'b0;
    xrun_phase = 1'b1;
    vcxo_forced = 1'b1;
    #(XRUN_NS);
    reg_read(REG_IRQ_STATUS, value);
    $display("xrun: VCXO %0.0f%% fast for %0.0f us: the DAC sent zero samples %0d times, IRQ_STATUS reads %04h, irq %b",
             100.0 * XRUN_FAST, XRUN_NS / 1.0e3, xrun_gaps, value, irq);
    if (xrun_gaps == 0) begin
      fail("the DAC side never found the egress FIFO empty");
    end
    if ((value & IRQ_EGRESS_XRUN) == 16'd0 || irq !== 1'b1) begin
      fail("EGRESS_XRUN or irq not raised after the DAC side found the egress FIFO empty");
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
