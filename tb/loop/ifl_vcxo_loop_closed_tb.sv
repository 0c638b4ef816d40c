// Closed VCXO loop with its board and far end

`timescale 1ns / 1ps

module ifl_vcxo_loop_closed_tb;

  localparam real CORE_HZ = 115.2e6;
  localparam real SAMPLE_HZ = 30.72e6;
  localparam real NOMINAL_RATIO = SAMPLE_HZ / CORE_HZ;
  localparam real PI = 3.14159265358979;
  localparam real HALF_NS = 1.0e9 / CORE_HZ / 2.0;
  localparam int  RESET_CYCLES = 8;

  // Frame, FIFO and modulator
  localparam int  FRAME_CYCLES = 2040;
  localparam int  CODEWORD_BYTES = 255;
  localparam int  SLOTS = 545;
  localparam int  SLOTS_PER_CODEWORD = 68;
  localparam int  LAST_CODEWORD = 7;
  localparam int  STEP_CYCLES = 16;
  localparam int  FIFO_DEPTH = 256;
  localparam int  FILL_TARGET = 128;
  localparam real FAR_FILL_HIGH = 160.0;
  localparam real FAR_FILL_LOW = 96.0;

  // Figures and targets
  localparam real PROGRESS_S = 0.1;
  localparam real PEAK_SHARE = 0.6;
  localparam real SETTLE_BAND = 1.0;
  localparam real WANDER_DELAY_S = 0.05;
  localparam real TAIL_S = 0.5;
  localparam real NOMINAL_PULL_PPM = 50.0;

  // Targets from the required settling time on, or over the last 0.5 s of a shorter run
  localparam real SETTLE_LIMIT_S = 2.0;
  localparam real PPM_LIMIT = 0.1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [8:0]  fill = 9'(FILL_TARGET);
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [3:0]  dwell_shift;
  logic        vcxo_ctl;
  logic [15:0] integrator;

  ifl_vcxo_loop dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .hold       (1'b0),
    .fill       (fill),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .dwell_shift(dwell_shift),
    .vcxo_ctl   (vcxo_ctl),
    .integrator (integrator)
  );

  // Case
  string case_name;
  real   pull_ppm;
  real   remote_ppm;
  real   step_ppm;
  real   step_s;
  real   seconds;
  real   filter_hz;
  real   remote_fill;
  bit    stepped;
  int    bad_plusargs;

  // Far-end rates in samples a core cycle, and the first cycle at the stepped rate
  real    ratio_before;
  real    ratio_after;
  longint step_first;

  // Per-window trace
  real   window_fill[];
  real   window_ppm[];
  int    windows;

  // Run state
  bit    underrun;
  bit    overflow;
  real   first_xrun_s;
  int    errors;

  // Egress write cycle of every sample slot, as an offset into the frame, or -1
  int    slot_at_cycle[FRAME_CYCLES];

  function automatic void take_real(string name, output real value);
    if (!$value$plusargs({name, "=%f"}, value)) begin
      $display("ERROR: plusarg +%s is missing", name);
      bad_plusargs++;
      value = 0.0;
    end
  endfunction

  function automatic void take_shift(string name, output logic [3:0] value);
    int number;
    if (!$value$plusargs({name, "=%d"}, number)) begin
      $display("ERROR: plusarg +%s is missing", name);
      bad_plusargs++;
      number = 0;
    end else if (number < 0 || number > 15) begin
      $display("ERROR: plusarg +%s=%0d is outside 0 to 15", name, number);
      bad_plusargs++;
    end
    value = 4'(number);
  endfunction

  task automatic fail(string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  // Read the case
  task automatic read_case();
    bit has_step_ppm;
    bit has_step_s;
    bad_plusargs = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR: plusarg +case is missing");
      bad_plusargs++;
      case_name = "unnamed";
    end
    take_real("pull_ppm", pull_ppm);
    take_shift("kp_shift", kp_shift);
    take_shift("ki_shift", ki_shift);
    take_shift("dwell_shift", dwell_shift);
    take_real("remote_ppm", remote_ppm);
    take_real("seconds", seconds);
    take_real("filter_hz", filter_hz);
    take_real("remote_fill", remote_fill);
    has_step_ppm = $value$plusargs("step_ppm=%f", step_ppm);
    has_step_s = $value$plusargs("step_s=%f", step_s);
    if (has_step_ppm != has_step_s) begin
      $display("ERROR: +step_ppm and +step_s must be given together");
      bad_plusargs++;
    end
    stepped = has_step_ppm && has_step_s;
    if (!stepped) begin
      step_ppm = remote_ppm;
      step_s = 0.0;
    end
    if (seconds <= TAIL_S || filter_hz <= 0.0) begin
      $display("ERROR: +seconds must exceed %0.1f and +filter_hz must be positive", TAIL_S);
      bad_plusargs++;
    end
  endtask

  // Place the slots: 68 a codeword from data byte 35, and codeword 7's 69 from byte 32
  task automatic place_slots();
    int codeword;
    int first;
    foreach (slot_at_cycle[cycle]) begin
      slot_at_cycle[cycle] = -1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      codeword = slot / SLOTS_PER_CODEWORD;
      if (codeword > LAST_CODEWORD) begin
        codeword = LAST_CODEWORD;
      end
      if (codeword < LAST_CODEWORD) begin
        first = 35 + 3 * (slot - SLOTS_PER_CODEWORD * codeword);
      end else begin
        first = 32 + 3 * (slot - SLOTS_PER_CODEWORD * LAST_CODEWORD);
      end
      slot_at_cycle[CODEWORD_BYTES * codeword + first + 2] = slot;
    end
  endtask

  // Return the largest |x| of a window range, or -1 for an empty range
  function automatic real largest_ppm(int from, int to);
    real largest;
    largest = -1.0;
    for (int w = from; w < to; w++) begin
      if (window_ppm[w] > largest) begin
        largest = window_ppm[w];
      end
      if (-window_ppm[w] > largest) begin
        largest = -window_ppm[w];
      end
    end
    return largest;
  endfunction

  // Count the cycles of the frame or window from a cycle that come before the step
  function automatic int cycles_before_step(longint from_cycle);
    longint count;
    count = step_first - from_cycle;
    if (count < 0) begin
      return 0;
    end
    if (count > longint'(FRAME_CYCLES)) begin
      return FRAME_CYCLES;
    end
    return int'(count);
  endfunction

  // Return the far end's samples over a frame or window from a cycle
  function automatic real far_samples(longint from_cycle);
    int early;
    early = cycles_before_step(from_cycle);
    return ratio_before * real'(early) + ratio_after * real'(FRAME_CYCLES - early);
  endfunction

  function automatic real window_end_s(int w);
    return real'(w + 1) * FRAME_CYCLES / CORE_HZ;
  endfunction

  function automatic string figure(bit known, real value);
    return known ? $sformatf("%0.6f", value) : "none";
  endfunction

  // Work out the figures from the window trace and check the targets
  task automatic report();
    real start_s;
    int  first_after;
    int  last_outside;
    real settled_at_s;
    int  first_settled;
    int  first_tail;
    int  peak_index;
    int  peak_range;
    real peak_error;
    real overshoot;
    real opposite;
    real error;
    real mean_fill;
    real wander;
    real tail_wander;
    real check_from_s;
    int  first_checked;
    real checked_fill_worst;
    real checked_ppm_worst;
    bit  settled;

    start_s = stepped ? step_s : 0.0;
    first_after = windows;
    for (int w = windows - 1; w >= 0; w--) begin
      if (window_end_s(w) > start_s) begin
        first_after = w;
      end
    end

    // Find the settling time: the end of the last window outside the band
    last_outside = -1;
    for (int w = first_after; w < windows; w++) begin
      error = window_fill[w] - FILL_TARGET;
      if (error > SETTLE_BAND || -error > SETTLE_BAND) begin
        last_outside = w;
      end
    end
    settled_at_s = (last_outside >= 0) ? window_end_s(last_outside) : start_s;
    first_settled = windows;
    for (int w = windows - 1; w >= 0; w--) begin
      if (window_end_s(w) > settled_at_s + WANDER_DELAY_S) begin
        first_settled = w;
      end
    end
    settled = (first_settled < windows);
    wander = settled ? largest_ppm(first_settled, windows) : 0.0;

    // Find the peak in the first 60% of the windows after the start, then the overshoot beyond it
    peak_error = 0.0;
    overshoot = 0.0;
    peak_index = first_after;
    peak_range = int'($floor(PEAK_SHARE * real'(windows - first_after)));
    if (peak_range < 1) begin
      peak_range = 1;
    end
    for (int w = first_after; w < first_after + peak_range && w < windows; w++) begin
      error = window_fill[w] - FILL_TARGET;
      if ((error < 0.0 ? -error : error) > (peak_error < 0.0 ? -peak_error : peak_error)) begin
        peak_error = error;
        peak_index = w;
      end
    end
    opposite = 0.0;
    for (int w = peak_index; w < windows; w++) begin
      error = window_fill[w] - FILL_TARGET;
      if (peak_error > 0.0 && -error > opposite) begin
        opposite = -error;
      end
      if (peak_error < 0.0 && error > opposite) begin
        opposite = error;
      end
    end
    if (peak_error != 0.0) begin
      overshoot = opposite / (peak_error < 0.0 ? -peak_error : peak_error);
    end

    // Sum the last half second
    first_tail = windows;
    for (int w = windows - 1; w >= 0; w--) begin
      if (window_end_s(w) > window_end_s(windows - 1) - TAIL_S) begin
        first_tail = w;
      end
    end
    mean_fill = 0.0;
    for (int w = first_tail; w < windows; w++) begin
      mean_fill += window_fill[w];
    end
    mean_fill = mean_fill / real'(windows - first_tail);
    tail_wander = largest_ppm(first_tail, windows);

    // Take the worst fill and dac_clk of the checked stretch
    check_from_s = start_s + SETTLE_LIMIT_S;
    if (check_from_s > window_end_s(windows - 1) - TAIL_S) begin
      check_from_s = window_end_s(windows - 1) - TAIL_S;
    end
    first_checked = windows;
    for (int w = windows - 1; w >= 0; w--) begin
      if (window_end_s(w) > check_from_s) begin
        first_checked = w;
      end
    end
    checked_fill_worst = 0.0;
    for (int w = first_checked; w < windows; w++) begin
      error = window_fill[w] - FILL_TARGET;
      if ((error < 0.0 ? -error : error) > checked_fill_worst) begin
        checked_fill_worst = (error < 0.0 ? -error : error);
      end
    end
    checked_ppm_worst = largest_ppm(first_checked, windows);

    $display("loop: %0d windows, settled %s s after %0.3f s, wander %s ppm from %s s", windows,
             figure(settled, settled_at_s - start_s), start_s, figure(settled, wander),
             figure(settled, settled_at_s + WANDER_DELAY_S));
    $display("loop: last %0.1f s: fill %0.3f on average, dac_clk within %0.4f ppm", TAIL_S, mean_fill, tail_wander);
    $display("loop: checked from %0.3f s, %0d windows: fill within %0.3f of %0d, dac_clk within %0.4f ppm",
             check_from_s, windows - first_checked, checked_fill_worst, FILL_TARGET, checked_ppm_worst);
    $display("%s", {$sformatf("FIGURES case=%s xrun=%0d first_xrun_s=%s", case_name, underrun || overflow,
                              figure(underrun || overflow, first_xrun_s)),
                    $sformatf(" peak_error=%0.6f overshoot=%0.6f settle_s=%s", peak_error, overshoot,
                              figure(settled, settled_at_s - start_s)),
                    $sformatf(" mean_fill=%0.6f wander_ppm=%s tail_wander_ppm=%0.6f", mean_fill,
                              figure(settled, wander), tail_wander)});

    // Check the targets
    if (underrun) begin
      fail($sformatf("the DAC side read an empty egress FIFO, first XRUN at %0.4f s", first_xrun_s));
    end
    if (overflow) begin
      fail($sformatf("the egress fill passed %0d, first XRUN at %0.4f s", FIFO_DEPTH, first_xrun_s));
    end
    if (checked_fill_worst > SETTLE_BAND) begin
      fail($sformatf("a window after %0.3f s averages %0.3f samples from %0d, limit %0.1f", check_from_s,
                     checked_fill_worst, FILL_TARGET, SETTLE_BAND));
    end
    if (pull_ppm == NOMINAL_PULL_PPM && checked_ppm_worst > PPM_LIMIT) begin
      fail($sformatf("dac_clk %0.4f ppm from the far-end rate in a window after %0.3f s, limit %0.1f",
                     checked_ppm_worst, check_from_s, PPM_LIMIT));
    end
  endtask

  // Run the board cycle by cycle
  initial begin
    longint total_cycles;
    longint cycle;
    int  frame_cycle;
    int  step_cycle_count;
    int  window_cycle;
    int  slot;
    int  frame_count;
    real far_fill;
    real decay;
    real mean_share;
    real level;
    real level_start;
    real level_mean;
    real drive;
    real increment;
    real phase;
    int  written;
    int  written_1;
    int  written_2;
    int  written_3;
    int  reads;
    int  reads_1;
    int  reads_2;
    int  reads_3;
    int  core_fill;
    int  window_fill_sum;
    real window_rate_sum;
    real progress_fill_sum;
    real progress_ppm_sum;
    int  progress_windows;
    real next_progress_s;
    real now_s;
    longint window_start;
    int  window;

    errors = 0;
    read_case();
    if (bad_plusargs > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    place_slots();
    $display("loop: case %s, pull %0.1f ppm, KP_SHIFT %0d, KI_SHIFT %0d, DWELL_SHIFT %0d, filter %0.1f Hz", case_name,
             pull_ppm, kp_shift, ki_shift, dwell_shift, filter_hz);
    $display("loop: far end %0.3f ppm%s, its FIFO at %0.1f, run %0.2f s", remote_ppm,
             stepped ? $sformatf(" then %0.3f ppm from %0.3f s", step_ppm, step_s) : "", remote_fill, seconds);

    // Express the far-end rates in samples a core cycle, and the step as a cycle
    ratio_before = NOMINAL_RATIO * (1.0 + remote_ppm * 1.0e-6);
    ratio_after = NOMINAL_RATIO * (1.0 + step_ppm * 1.0e-6);
    step_first = stepped ? longint'($ceil(step_s * CORE_HZ)) : 0;

    // Set the filter's decay over one modulator step, and the share of it that the step's mean level sees
    decay = $exp(-2.0 * PI * filter_hz * STEP_CYCLES / CORE_HZ);
    mean_share = (1.0 - decay) / (2.0 * PI * filter_hz * STEP_CYCLES / CORE_HZ);
    level = 0.5;

    windows = int'($floor(seconds * CORE_HZ / FRAME_CYCLES));
    total_cycles = longint'(windows) * FRAME_CYCLES;
    window_fill = new[windows];
    window_ppm = new[windows];

    far_fill = remote_fill;
    frame_count = 544;
    phase = 0.0;
    increment = NOMINAL_RATIO;
    written = FILL_TARGET;
    written_1 = FILL_TARGET;
    written_2 = FILL_TARGET;
    written_3 = FILL_TARGET;
    reads = 0;
    reads_1 = 0;
    reads_2 = 0;
    reads_3 = 0;
    underrun = 1'b0;
    overflow = 1'b0;
    first_xrun_s = 0.0;
    window_fill_sum = 0;
    window_rate_sum = 0.0;
    progress_fill_sum = 0.0;
    progress_ppm_sum = 0.0;
    progress_windows = 0;
    next_progress_s = PROGRESS_S;
    frame_cycle = 0;
    step_cycle_count = 0;
    window_cycle = 0;
    fill = 9'(FILL_TARGET);

    // Reset the loop, releasing it half a cycle before the first edge of cycle 0
    repeat (RESET_CYCLES) begin
      #(HALF_NS) clk = 1'b1;
      #(HALF_NS) clk = 1'b0;
    end
    rst_n = 1'b1;

    for (cycle = 0; cycle < total_cycles; cycle++) begin

      // Pick the frame's count from the far-end fill, then add its ADC samples
      if (frame_cycle == 0) begin
        frame_count = (far_fill >= FAR_FILL_HIGH) ? 545 : (far_fill < FAR_FILL_LOW) ? 543 : 544;
        far_fill += far_samples(cycle) - real'(frame_count);
      end

      // Write the sample whose third byte is in this cycle
      slot = slot_at_cycle[frame_cycle];
      if (slot >= 0 && slot < frame_count) begin
        written++;
      end

      // Filter vcxo_ctl over each modulator step; the VCXO follows the step's mean level
      if (step_cycle_count == 0) begin
        drive = vcxo_ctl ? 1.0 : 0.0;
        level_start = level;
        level = drive + (level_start - drive) * decay;
        level_mean = drive + (level_start - drive) * mean_share;
        increment = NOMINAL_RATIO * (1.0 + pull_ppm * 1.0e-6 * (2.0 * level_mean - 1.0));
      end

      // Read at the VCXO rate
      phase += increment;
      if (phase >= 1.0) begin
        phase -= 1.0;
        reads++;
      end

      // Compare the fill on each side, across the three-cycle pointer synchronizers, with the FIFO's bounds
      core_fill = written - reads_3;
      if (!(underrun || overflow) && (written_3 - reads < 0 || core_fill > FIFO_DEPTH)) begin
        first_xrun_s = real'(cycle) / CORE_HZ;
      end
      if (written_3 - reads < 0) begin
        underrun = 1'b1;
      end
      if (core_fill > FIFO_DEPTH) begin
        overflow = 1'b1;
      end
      if (core_fill < 0) begin
        core_fill = 0;
      end else if (core_fill > FIFO_DEPTH) begin
        core_fill = FIFO_DEPTH;
      end
      reads_3 = reads_2;
      reads_2 = reads_1;
      reads_1 = reads;
      written_3 = written_2;
      written_2 = written_1;
      written_1 = written;

      // Present the fill for this cycle's edge
      fill = 9'(core_fill);
      window_fill_sum += core_fill;
      window_rate_sum += increment;
      #(HALF_NS) clk = 1'b1;
      #(HALF_NS) clk = 1'b0;

      // Close the window: mean fill, and dac_clk against the far end's mean rate
      window_cycle++;
      if (window_cycle == FRAME_CYCLES) begin
        window_start = cycle + 1 - longint'(FRAME_CYCLES);
        window = int'(window_start / longint'(FRAME_CYCLES));
        window_fill[window] = real'(window_fill_sum) / FRAME_CYCLES;
        window_ppm[window] = (window_rate_sum / far_samples(window_start) - 1.0) * 1.0e6;
        progress_fill_sum += window_fill[window];
        progress_ppm_sum += window_ppm[window];
        progress_windows++;
        window_fill_sum = 0;
        window_rate_sum = 0.0;
        window_cycle = 0;

        // Report progress every 0.1 s
        now_s = real'(cycle + 1) / CORE_HZ;
        if (now_s >= next_progress_s) begin
`ifdef LOOP_GEAR_PROBE
          $display("progress %0.3f s: fill %0.3f, dac_clk %0.4f ppm, integrator %0d, %s gear%s", now_s,
                   progress_fill_sum / progress_windows, progress_ppm_sum / progress_windows, integrator,
                   dut.tracking ? "tracking" : "acquisition", (underrun || overflow) ? ", XRUN" : "");
`else
          $display("progress %0.3f s: fill %0.3f, dac_clk %0.4f ppm, integrator %0d%s", now_s,
                   progress_fill_sum / progress_windows, progress_ppm_sum / progress_windows, integrator,
                   (underrun || overflow) ? ", XRUN" : "");
`endif
          progress_fill_sum = 0.0;
          progress_ppm_sum = 0.0;
          progress_windows = 0;
          next_progress_s += PROGRESS_S;
        end
      end

      frame_cycle++;
      if (frame_cycle == FRAME_CYCLES) begin
        frame_cycle = 0;
      end
      step_cycle_count++;
      if (step_cycle_count == STEP_CYCLES) begin
        step_cycle_count = 0;
      end
    end

    report();
    if (errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
