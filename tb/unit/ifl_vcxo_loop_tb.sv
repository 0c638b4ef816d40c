// VCXO loop unit testbench

`timescale 1ps / 1ps

module ifl_vcxo_loop_tb;

  localparam int HALF = 4340;
  localparam int WINDOW = 2040;
  localparam int FRACTION = 23;
  localparam longint INTEGRATOR_TOP = (longint'(1) << 39) - 1;
  localparam longint INTEGRATOR_RESET = longint'(32768) << FRACTION;
  localparam int WIDE = 16384;
  localparam int QUIET = 4096;
  localparam int CALM = 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        enable = 1'b1;
  logic        hold = 1'b0;
  logic [8:0]  fill = 9'd128;
  logic [3:0]  kp_shift = 4'd6;
  logic [3:0]  ki_shift = 4'd14;
  logic [3:0]  dwell_shift = 4'd15;
  logic        vcxo_ctl;
  logic [15:0] integrator;

  ifl_vcxo_loop dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .hold       (hold),
    .fill       (fill),
    .kp_shift   (kp_shift),
    .ki_shift   (ki_shift),
    .dwell_shift(dwell_shift),
    .vcxo_ctl   (vcxo_ctl),
    .integrator (integrator)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      $display("  pass: %s", name);
    end else begin
      $display("  FAIL: %s", name);
      errors++;
    end
  endtask

  function automatic int saturate(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 65535) begin
      return 65535;
    end
    return value;
  endfunction

  // Divide by a power of two, rounding down as an arithmetic shift does
  function automatic int shift_down(int value, int amount);
    int divisor;
    int quotient;
    divisor = 1 << amount;
    quotient = value / divisor;
    if ((value < 0) && ((quotient * divisor) != value)) begin
      quotient = quotient - 1;
    end
    return quotient;
  endfunction

  // Draw pseudo-random numbers, the same on every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Hold new gains back until the last update has shown
  // The loop reads KI_SHIFT 1 cycle and KP_SHIFT and DWELL_SHIFT 2 cycles after a window's last cycle.
  int kp_next = 6;
  int ki_next = 14;
  int dwell_next = 15;

  task automatic set_gains(input int kp, input int ki, input int dwell);
    kp_next = kp;
    ki_next = ki;
    dwell_next = dwell;
  endtask

  task automatic apply_gains();
    kp_shift = 4'(kp_next);
    ki_shift = 4'(ki_next);
    dwell_shift = 4'(dwell_next);
  endtask

  // Follow the loop once a window
  longint reference_integrator;
  int     reference_control;
  bit     reference_tracking;
  int     quiet_windows;
  int     window_number = 0;
  int     window_total;
  int     window_kp;
  int     window_ki;
  bit     window_tracking;
  longint earlier_integrator;
  int     earlier_control;

  function automatic string gear_name(bit tracking);
    return tracking ? "tracking" : "acquisition";
  endfunction

  function automatic int gear_kp();
    int shift;
    shift = int'(kp_shift);
    if (!reference_tracking) begin
      shift = shift - 3;
    end
    return (shift < 0) ? 0 : shift;
  endfunction

  function automatic int gear_ki();
    int shift;
    shift = int'(ki_shift);
    if (!reference_tracking) begin
      shift = shift - 6;
    end
    return (shift < 0) ? 0 : shift;
  endfunction

  function automatic int integer_part();
    return int'(reference_integrator >> FRACTION);
  endfunction

  function automatic void reference_window(int total);
    longint sum;
    int magnitude;
    int dwell_windows;

    // Update the integrator and the control with the gear in use
    earlier_integrator = reference_integrator;
    earlier_control = reference_control;
    window_total = total;
    window_kp = gear_kp();
    window_ki = gear_ki();
    window_tracking = reference_tracking;
    sum = reference_integrator + longint'(total) * (longint'(1) << (15 - window_ki));
    if (sum < 0) begin
      sum = 0;
    end
    if (sum > INTEGRATOR_TOP) begin
      sum = INTEGRATOR_TOP;
    end
    reference_integrator = sum;
    reference_control = saturate(integer_part() + shift_down(total, window_kp));

    // Choose the gear of the next window
    magnitude = (total < 0) ? -total : total;
    dwell_windows = (1 << int'(dwell_shift)) - 1;
    if (reference_tracking) begin
      if (magnitude >= WIDE) begin
        reference_tracking = 1'b0;
      end
    end else if ((magnitude < CALM) && (quiet_windows >= dwell_windows)) begin
      reference_tracking = 1'b1;
    end
    quiet_windows = (magnitude < QUIET) ? quiet_windows + 1 : 0;
  endfunction

  // Track what the ports must show in each cycle
  int shown_integrator = 32768;
  int shown_control = 32768;
  int previous_integrator;
  int previous_control;

  // Compare the ports with the reference at every edge, then step the reference modulator
  bit started = 1'b0;
  int cycle_mismatches = 0;
  int cycles_watched = 0;
  int modulator_cycles = 0;
  int modulator_accumulator = 0;
  bit modulator_output = 1'b0;
  bit planted = 1'b0;
  int planted_caught = 0;

  always @(posedge clk) begin
    if (started && rst_n) begin
      if (planted) begin
        if (integrator !== 16'(shown_integrator)) begin
          planted_caught++;
        end
      end else if ((integrator !== 16'(shown_integrator)) || (dut.control !== 16'(shown_control)) ||
                   (vcxo_ctl !== modulator_output)) begin
        cycle_mismatches++;
        errors++;
        if (cycle_mismatches <= 10) begin
          $display("  FAIL: at %0t ps integrator %04h control %04h vcxo_ctl %b, reference %04h %04h %b", $time,
                   integrator, dut.control, vcxo_ctl, shown_integrator, shown_control, modulator_output);
        end
      end
      cycles_watched++;
      modulator_cycles++;
      if ((modulator_cycles % 16) == 0) begin
        modulator_accumulator = modulator_accumulator + shown_control;
        modulator_output = (modulator_accumulator >= 65536);
        modulator_accumulator = modulator_accumulator % 65536;
      end
    end
  end

  // Bring the shown values up to date after a window: integrator 2 cycles and control 3 cycles after its end
  bit update_pending = 1'b0;
  int update_age = 0;
  bit show_timing = 1'b0;

  // Check hand-worked values at the next update, -1 where free
  int    expected_integrator = -1;
  int    expected_control = -1;
  int    expected_gear = -1;
  string expected_note = "";

  task automatic expect_window(input int integrator_value, input int control_value, input int gear,
                               input string note);
    expected_integrator = integrator_value;
    expected_control = control_value;
    expected_gear = gear;
    expected_note = note;
  endtask

  task automatic follow_update();
    if (!update_pending) begin
      return;
    end
    update_age++;
    if (update_age == 1) begin
      if (show_timing) begin
        check((previous_integrator != integer_part()) && (previous_control != reference_control),
              $sformatf("the window moves the integrator from %04h to %04h and the control from %04h to %04h",
                        previous_integrator, integer_part(), previous_control, reference_control));
        check((integrator == 16'(previous_integrator)) && (dut.control == 16'(previous_control)),
              $sformatf("1 cycle after the window: integrator %04h and control %04h unchanged", integrator,
                        dut.control));
      end
    end else if (update_age == 2) begin
      shown_integrator = integer_part();
      if (show_timing) begin
        check((integrator == 16'(shown_integrator)) && (dut.control == 16'(previous_control)),
              $sformatf("2 cycles after: integrator %04h (reference %04h), control still %04h", integrator,
                        shown_integrator, dut.control));
      end
    end else begin
      shown_control = reference_control;
      if (show_timing) begin
        check(dut.control == 16'(shown_control), $sformatf("3 cycles after: control %04h (reference %04h)",
                                                           dut.control, shown_control));
      end
      check((dut.integrator_q == 39'(reference_integrator)) && (integrator == 16'(shown_integrator)) &&
            (dut.control == 16'(shown_control)) && (dut.tracking == reference_tracking),
            $sformatf("window %0d, %s kp %0d ki %0d, S %0d: integrator %010h control %04h %s, reference %010h %04h %s",
                      window_number, gear_name(window_tracking), window_kp, window_ki, window_total,
                      dut.integrator_q, dut.control, gear_name(dut.tracking), reference_integrator,
                      reference_control, gear_name(reference_tracking)));
      if (expected_note != "") begin
        check(((expected_integrator < 0) || (integrator == 16'(expected_integrator))) &&
              ((expected_control < 0) || (dut.control == 16'(expected_control))) &&
              ((expected_gear < 0) || (dut.tracking == expected_gear[0])),
              $sformatf("%s: integrator %04h control %04h %s", expected_note, integrator, dut.control,
                        gear_name(dut.tracking)));
        expected_note = "";
      end
      update_pending = 1'b0;
    end
  endtask

  // Print a section's heading once the last update of the one before has shown
  string heading = "";

  task automatic print_heading();
    if ((heading != "") && !update_pending) begin
      $display("ifl_vcxo_loop: %s", heading);
      heading = "";
    end
  endtask

  // Drive one cycle's fill at a falling edge
  task automatic drive(input int value);
    follow_update();
    print_heading();
    if (!update_pending) begin
      apply_gains();
    end
    fill = 9'(value);
    @(negedge clk);
  endtask

  // Finish the last update ahead of a hold or a reset
  task automatic finish_update();
    while (update_pending) begin
      drive(128);
    end
  endtask

  // Build the fills of one window
  int fills [WINDOW];

  function automatic int window_error();
    int total;
    total = 0;
    for (int i = 0; i < WINDOW; i++) begin
      total += fills[i] - 128;
    end
    return total;
  endfunction

  function automatic void fill_constant(int value);
    for (int i = 0; i < WINDOW; i++) begin
      fills[i] = value;
    end
  endfunction

  function automatic void fill_ramp(int first, int last);
    for (int i = 0; i < WINDOW; i++) begin
      fills[i] = first + ((last - first) * i) / (WINDOW - 1);
    end
  endfunction

  function automatic void fill_random(int low, int high);
    for (int i = 0; i < WINDOW; i++) begin
      fills[i] = random_between(low, high);
    end
  endfunction

  // Draw fills within 128 +- spread, then move them from a random cycle on until the errors add up to total
  function automatic void fill_sum(int total, int spread);
    int rest;
    int index;
    int room;
    fill_random(128 - spread, 128 + spread);
    rest = total - window_error();
    index = random_between(0, WINDOW - 1);
    for (int i = 0; (i < WINDOW) && (rest != 0); i++) begin
      room = (rest > 0) ? 256 - fills[index] : -fills[index];
      if (((rest > 0) && (rest < room)) || ((rest < 0) && (rest > room))) begin
        room = rest;
      end
      fills[index] += room;
      rest -= room;
      index = (index + 1) % WINDOW;
    end
    if (window_error() != total) begin
      $display("  FAIL: no window of fills adds up to %0d", total);
      errors++;
    end
  endfunction

  // Run one window of the fills above and follow it in the reference
  task automatic run_window();
    int total;
    total = window_error();
    for (int i = 0; i < WINDOW; i++) begin
      drive(fills[i]);
    end
    window_number++;
    previous_integrator = shown_integrator;
    previous_control = shown_control;
    reference_window(total);
    update_pending = 1'b1;
    update_age = 0;
  endtask

  task automatic run_sum(input int total, input int spread);
    fill_sum(total, spread);
    run_window();
  endtask

  // Drive part of a window, which a hold or a reset will discard
  task automatic run_cycles(input int count);
    repeat (count) begin
      drive(random_between(0, 256));
    end
  endtask

  // Hold or disable the loop, which keeps the integrator and copies it to the control from the first held edge
  int held_cycles;
  int held_astray;
  int held_integrator;

  task automatic hold_assert(input bit by_enable);
    if (by_enable) begin
      enable = 1'b0;
    end else begin
      hold = 1'b1;
    end
    reference_tracking = 1'b0;
    quiet_windows = 0;
    held_cycles = 0;
    held_astray = 0;
    held_integrator = shown_integrator;
  endtask

  task automatic hold_start(input bit by_enable);
    finish_update();
    hold_assert(by_enable);
  endtask

  task automatic hold_cycles(input int count, input int last_fill = -1);
    for (int i = 0; i < count; i++) begin
      case (random_between(0, 3))
        0: fill = 9'd0;
        1: fill = 9'd256;
        default: fill = 9'(random_between(0, 256));
      endcase
      if ((i == count - 1) && (last_fill >= 0)) begin
        fill = 9'(last_fill);
      end
      apply_gains();
      @(negedge clk);
      shown_control = shown_integrator;
      held_cycles++;
      if ((dut.control !== integrator) || (integrator !== 16'(held_integrator))) begin
        held_astray++;
      end
    end
  endtask

  // Hold 1 or 2 cycles after a window's last cycle, ahead of its integrator or of its control
  task automatic hold_early(input int age, input bit by_enable);
    if (age == 2) begin
      drive(128);
    end else begin
      reference_integrator = earlier_integrator;
      reference_control = earlier_control;
    end
    follow_update();
    update_pending = 1'b0;
    expected_note = "";
    hold_assert(by_enable);
  endtask

  task automatic hold_end();
    check((held_astray == 0) && (integrator == 16'(held_integrator)),
          $sformatf("integrator kept at %04h and control equal to it in all %0d held cycles", held_integrator,
                    held_cycles));
    check(dut.tracking == 1'b0, "acquisition gear while held");
    hold = 1'b0;
    enable = 1'b1;
  endtask

  // Count vcxo_ctl ones over a number of 16-cycle steps while held
  task automatic measure_density(input int steps);
    int ones;
    int low;
    int high;
    ones = 0;
    repeat (steps) begin
      hold_cycles(16);
      ones += int'(vcxo_ctl);
    end
    low = int'((longint'(steps) * shown_control) / 65536);
    high = int'((longint'(steps) * shown_control + 65535) / 65536);
    check((ones >= low) && (ones <= high),
          $sformatf("density at control %04h: %0d ones in %0d steps, expected %0d to %0d", shown_control, ones, steps,
                    low, high));
  endtask

  // Reset the loop and the reference
  task automatic reset_loop();
    finish_update();
    print_heading();
    rst_n = 1'b0;
    hold = 1'b0;
    enable = 1'b1;
    fill = 9'd128;
    apply_gains();
    reference_integrator = INTEGRATOR_RESET;
    reference_control = 32768;
    reference_tracking = 1'b0;
    quiet_windows = 0;
    shown_integrator = 32768;
    shown_control = 32768;
    modulator_cycles = 0;
    modulator_accumulator = 0;
    modulator_output = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
  endtask

  // Report the cycle comparison of a section
  int section_mismatches;
  int section_cycles;

  task automatic section(input string name);
    section_mismatches = cycle_mismatches;
    section_cycles = cycles_watched;
    heading = name;
    print_heading();
  endtask

  task automatic section_done();
    check(cycle_mismatches == section_mismatches,
          $sformatf("integrator, control and vcxo_ctl as the reference in all %0d cycles of the section",
                    cycles_watched - section_cycles));
  endtask

  initial begin
    int sign;
    int step;

    @(negedge clk);

    section("reset");
    set_gains(6, 14, 15);
    reset_loop();
    drive(128);
    check(integrator == 16'h8000, $sformatf("integrator %04h after reset", integrator));
    check(dut.control == 16'h8000, $sformatf("control %04h after reset", dut.control));
    check(dut.integrator_q == 39'(INTEGRATOR_RESET), $sformatf("integrator fraction %06h after reset",
                                                               dut.integrator_q[FRACTION-1:0]));
    check(dut.tracking == 1'b0, "acquisition gear after reset");
    hold_start(1'b0);
    measure_density(512);
    hold_end();
    section_done();

    // Start from 8000.000000, so that any fraction below it reads 7fff
    section("both shifts round towards minus infinity");
    set_gains(4, 15, 15);
    reset_loop();
    run_sum(-1, 128);
    expect_window(16'h7FFF, 16'h7FFE, 0, "S -1 at kp 1: integrator 7fff, control 7fff - 1");
    run_sum(1, 128);
    expect_window(16'h8000, 16'h8000, 0, "S +1: integrator 8000, control 8000 + 0");
    run_sum(-3, 128);
    expect_window(16'h7FFF, 16'h7FFD, 0, "S -3 at kp 1: control 7fff - 2");
    run_sum(3, 128);
    expect_window(16'h8000, 16'h8001, 0, "S +3 at kp 1: control 8000 + 1");
    set_gains(15, 15, 15);
    run_sum(-5, 128);
    expect_window(16'h7FFF, 16'h7FFE, 0, "S -5 at kp 12: control 7fff - 1");
    run_sum(5, 128);
    expect_window(16'h8000, 16'h8000, 0, "S +5 at kp 12: control 8000 + 0");
    run_sum(-4097, 128);
    expect_window(16'h7FFF, 16'h7FFD, 0, "S -4097 at kp 12: control 7fff - 2");
    run_sum(4097, 128);
    expect_window(16'h8000, 16'h8001, 0, "S +4097 at kp 12: control 8000 + 1");
    finish_update();
    section_done();

    section("sign of the error and the fill patterns");
    set_gains(6, 6, 15);
    reset_loop();
    fill_constant(138);
    run_window();
    expect_window(16'h804F, 16'h8A45, 0, "fill 138, S +20400: integrator up 79.69, control 804f + 2550");
    fill_constant(100);
    run_window();
    expect_window(16'h7F70, 16'h638C, 0, "fill 100, S -57120: integrator down 223.125, control 7f70 - 7140");
    fill_ramp(0, 256);
    run_window();
    fill_ramp(256, 0);
    run_window();
    fill_ramp(90, 170);
    run_window();
    fill_random(0, 256);
    run_window();
    fill_random(120, 140);
    run_window();
    for (int i = 0; i < WINDOW; i++) begin
      fills[i] = (i % 2) * 256;
    end
    run_window();
    for (int i = 0; i < WINDOW; i++) begin
      fills[i] = random_between(0, 1) * 256;
    end
    run_window();
    fill_constant(0);
    run_window();
    fill_constant(256);
    run_window();
    fill_constant(256);
    run_window();
    finish_update();
    section_done();

    section("acquisition shifts, 3 and 6 below the registers and never below 0");
    set_gains(6, 14, 15);
    reset_loop();
    for (int shift = 0; shift < 16; shift++) begin
      set_gains(shift, 15 - shift, 15);
      sign = (shift % 2 == 0) ? 1 : -1;
      run_sum(sign * random_between(1000, 30000), 128);
    end
    for (int shift = 0; shift < 16; shift++) begin
      set_gains((shift + 7) % 16, shift, 15);
      sign = (shift % 2 == 0) ? -1 : 1;
      run_sum(sign * random_between(1000, 30000), 128);
    end
    section_done();

    section("tracking shifts, as the registers");
    hold_start(1'b0);
    set_gains(6, 14, 0);
    hold_cycles(10);
    hold_end();
    run_sum(0, 128);
    expect_window(-1, -1, 1, "a calm window enters tracking at dwell_shift 0");
    for (int shift = 0; shift < 16; shift++) begin
      set_gains(shift, (shift + 5) % 16, 0);
      sign = (shift % 2 == 0) ? 1 : -1;
      run_sum(sign * random_between(200, 16000), 128);
    end
    for (int shift = 0; shift < 16; shift++) begin
      set_gains((shift + 11) % 16, shift, 0);
      sign = (shift % 2 == 0) ? -1 : 1;
      run_sum(sign * random_between(200, 16000), 128);
    end
    section_done();

    // Count calm windows at dwell_shift 2
    section("tracking entered on a calm window after 2^dwell_shift - 1 quiet ones");
    hold_start(1'b0);
    set_gains(6, 14, 2);
    hold_cycles(10);
    hold_end();
    run_sum(40, 128);
    run_sum(-40, 128);
    run_sum(10, 128);
    expect_window(-1, -1, 0, "dwell_shift 2: the third calm window, after 2 quiet ones, keeps acquisition");
    run_sum(-10, 128);
    expect_window(-1, -1, 1, "the fourth calm window, after 3 quiet ones, enters tracking");
    run_sum(3000, 128);
    check((window_kp == 6) && (window_ki == 14), "the next window's update uses the tracking shifts 6 and 14");

    // Try both ends of quiet and calm
    hold_start(1'b0);
    hold_cycles(10);
    hold_end();
    run_sum(4095, 128);
    run_sum(-4095, 128);
    run_sum(-127, 128);
    expect_window(-1, -1, 0, "a calm window after 2 quiet ones keeps acquisition");
    run_sum(128, 128);
    expect_window(-1, -1, 0, "S +128 after 3 quiet windows is not calm");
    run_sum(-128, 128);
    expect_window(-1, -1, 0, "S -128 after 4 quiet windows is not calm");
    run_sum(127, 128);
    expect_window(-1, -1, 1, "S +127 after 5 quiet windows enters tracking");
    run_sum(-3000, 128);
    check((window_kp == 6) && (window_ki == 14), "the next window's update uses the tracking shifts");

    // Restart the count on S -4096 and on S +4096
    hold_start(1'b0);
    set_gains(6, 14, 3);
    hold_cycles(10);
    hold_end();
    for (int i = 0; i < 5; i++) begin
      run_sum(((i % 2 == 0) ? 1 : -1) * random_between(128, 4095), 128);
    end
    run_sum(-4096, 128);
    expect_window(-1, -1, 0, "dwell_shift 3: S -4096 is loud and restarts the count");
    run_sum(4095, 128);
    run_sum(-4095, 128);
    for (int i = 0; i < 4; i++) begin
      run_sum(random_between(-4095, 4095), 128);
    end
    run_sum(-100, 128);
    expect_window(-1, -1, 0, "a calm window after 6 quiet ones keeps acquisition");
    run_sum(100, 128);
    expect_window(-1, -1, 1, "the next calm window, after 7 quiet ones, enters tracking");

    hold_start(1'b0);
    hold_cycles(10);
    hold_end();
    for (int i = 0; i < 6; i++) begin
      run_sum(random_between(-4095, 4095), 128);
    end
    run_sum(4096, 128);
    expect_window(-1, -1, 0, "S +4096 is loud and restarts the count");
    for (int i = 0; i < 6; i++) begin
      run_sum(random_between(-127, 127), 128);
    end
    run_sum(random_between(-127, 127), 128);
    expect_window(-1, -1, 0, "the seventh calm window after it, with 6 quiet ones before, keeps acquisition");
    run_sum(random_between(-127, 127), 128);
    expect_window(-1, -1, 1, "the eighth enters tracking");

    // Enter at once at dwell_shift 0, and after 15 calm windows at dwell_shift 4
    hold_start(1'b0);
    set_gains(6, 14, 0);
    hold_cycles(10);
    hold_end();
    run_sum(-4096, 128);
    expect_window(-1, -1, 0, "dwell_shift 0: a loud window keeps acquisition");
    run_sum(100, 128);
    expect_window(-1, -1, 1, "the first calm window enters tracking");

    hold_start(1'b0);
    set_gains(6, 14, 4);
    hold_cycles(10);
    hold_end();
    for (int i = 0; i < 14; i++) begin
      run_sum(random_between(-127, 127), 128);
    end
    run_sum(random_between(-127, 127), 128);
    expect_window(-1, -1, 0, "dwell_shift 4: the 15th calm window keeps acquisition");
    run_sum(random_between(-127, 127), 128);
    expect_window(-1, -1, 1, "the 16th enters tracking");
    section_done();

    section("acquisition again at |S| 16384, not at 16383");
    set_gains(6, 14, 0);
    run_sum(16383, 128);
    expect_window(-1, -1, 1, "S +16383 keeps tracking");
    run_sum(-16383, 128);
    expect_window(-1, -1, 1, "S -16383 keeps tracking");
    run_sum(16384, 128);
    expect_window(-1, -1, 0, "S +16384 returns to acquisition");
    check((window_kp == 6) && (window_ki == 14), "that window's own update still uses the tracking shifts");
    run_sum(2000, 128);
    check((window_kp == 3) && (window_ki == 8), "the next window's update uses the acquisition shifts 3 and 8");
    run_sum(-50, 128);
    expect_window(-1, -1, 1, "a calm window enters tracking again");
    run_sum(-16384, 128);
    expect_window(-1, -1, 0, "S -16384 returns to acquisition");
    run_sum(1000, 128);
    check((window_kp == 3) && (window_ki == 8), "the next window's update uses the acquisition shifts");
    section_done();

    section("saturation at both ends and the pulse density");
    // Climb to c000 and measure the density there
    set_gains(0, 0, 15);
    reset_loop();
    fill_constant(256);
    run_window();
    expect_window(16'h83FC, 16'hFFFF, 0, "S +261120 at ki 0: integrator up 1020, control saturated high");
    for (int i = 1; i < 16; i++) begin
      run_window();
    end
    run_sum(16384, 128);
    expect_window(16'hC000, 16'hFFFF, 0, "integrator bfc0 + 64");
    hold_start(1'b0);
    measure_density(1024);
    hold_end();
    // Saturate at the top, then step down by S -1
    fill_constant(256);
    for (int i = 0; i < 17; i++) begin
      run_window();
    end
    check(reference_integrator == INTEGRATOR_TOP, "the reference integrator has reached its top");
    run_window();
    expect_window(16'hFFFF, 16'hFFFF, 0, "integrator saturated at 7fffffffff");
    run_sum(-1, 128);
    expect_window(16'hFFFF, 16'hFFFE, 0, "S -1 from the top: integrator ffff, control ffff - 1");
    hold_start(1'b1);
    measure_density(1024);
    hold_end();
    // Saturate at 0, then leave it by a fraction
    fill_constant(0);
    run_window();
    expect_window(16'hFC03, 16'h0000, 0, "S -261120: integrator down 1020, control saturated low");
    step = 1;
    while ((reference_integrator > 0) && (step < 80)) begin
      run_window();
      step++;
    end
    check(reference_integrator == 0, $sformatf("the reference integrator has reached 0 after %0d windows", step));
    run_window();
    expect_window(16'h0000, 16'h0000, 0, "integrator saturated at 0");
    hold_start(1'b0);
    measure_density(256);
    hold_end();
    run_sum(1, 128);
    expect_window(16'h0000, 16'h0001, 0, "S +1 from 0: integrator 0.003906, control 0 + 1");
    run_sum(-1, 128);
    expect_window(16'h0000, 16'h0000, 0, "S -1: integrator 0, control saturated at 0");
    run_sum(-1, 128);
    expect_window(16'h0000, 16'h0000, 0, "S -1 at 0: both stay at 0");
    run_sum(65536, 128);
    expect_window(16'h0100, 16'hFFFF, 0, "S +65536: integrator 0100, control 0100 + 65536 saturated");
    hold_start(1'b0);
    measure_density(1024);
    hold_end();
    set_gains(3, 15, 15);
    run_sum(-200000, 128);
    expect_window(16'h00FE, 16'h0000, 0, "S -200000 at kp 0 ki 9: integrator down 1.53, control saturated low");
    finish_update();
    section_done();

    section("integrator sums just under its top");
    // Saturate at the top, enter tracking at KI_SHIFT 15 and step by single fraction bits below the top
    set_gains(0, 0, 0);
    reset_loop();
    fill_constant(256);
    for (int i = 0; i < 40; i++) begin
      run_window();
    end
    check(reference_integrator == INTEGRATOR_TOP, "the reference integrator has reached its top");
    set_gains(0, 15, 0);
    run_sum(0, 128);
    expect_window(16'hFFFF, 16'hFFFF, 1, "a calm window enters tracking at DWELL_SHIFT 0");
    run_sum(-10000, 128);
    expect_window(16'hFFFF, 16'hD8EF, 1, "S -10000 at kp 0 ki 15: integrator 10000 fraction bits under its top");
    run_sum(9999, 128);
    expect_window(16'hFFFF, 16'hFFFF, 1, "S +9999: integrator 1 fraction bit under its top, not saturated");
    run_sum(-15, 128);
    run_sum(14, 128);
    finish_update();
    check(reference_integrator == INTEGRATOR_TOP - 2, "the reference integrator ends 2 fraction bits under its top");
    section_done();

    section("hold and disable");
    // Hold in mid-window from tracking, then disable for a single cycle
    set_gains(6, 14, 0);
    reset_loop();
    run_sum(50, 128);
    expect_window(-1, -1, 1, "tracking");
    run_sum(10000, 128);
    run_cycles(700);
    hold_start(1'b0);
    hold_cycles(300, 0);
    hold_end();
    fill_sum(3000, 128);
    fills[0] = 256;
    fills[WINDOW - 1] = 256;
    run_window();
    check((window_kp == 3) && (window_ki == 8), "the first window after the hold uses the acquisition shifts");
    $display("  first window after the hold: S %0d, one cycle early or late it would be %0d", window_total,
             window_total - 256);
    fill_sum(-2000, 128);
    fills[0] = 0;
    run_window();
    run_cycles(1234);
    hold_start(1'b1);
    hold_cycles(1, 0);
    hold_end();
    fill_sum(-3000, 128);
    fills[0] = 256;
    fills[WINDOW - 1] = 256;
    run_window();
    fill_sum(1000, 128);
    fills[0] = 0;
    run_window();
    hold_start(1'b0);
    measure_density(256);
    hold_end();

    // Clear the quiet count by a hold
    set_gains(6, 14, 2);
    run_sum(10, 128);
    run_sum(-10, 128);
    hold_start(1'b0);
    hold_cycles(5);
    hold_end();
    run_sum(20, 128);
    run_sum(5, 128);
    expect_window(-1, -1, 0, "the hold cleared the quiet count: the second calm window after it keeps acquisition");
    run_sum(-5, 128);
    run_sum(0, 128);
    expect_window(-1, -1, 1, "the fourth enters tracking");

    // Hold 1 cycle after a window's last cycle, then disable 2 cycles after one
    set_gains(6, 0, 2);
    run_sum(12000, 128);
    hold_early(1, 1'b0);
    hold_cycles(20);
    hold_end();
    check((integrator == 16'(previous_integrator)) && (integer_part() != int'((earlier_integrator +
          longint'(12000) * (longint'(1) << 15)) >> FRACTION)),
          $sformatf("a hold from the cycle after a window keeps the integrator at %04h", integrator));
    run_sum(-9000, 128);
    hold_early(2, 1'b1);
    hold_cycles(20);
    hold_end();
    check((integrator == 16'(integer_part())) && (integrator != 16'(previous_integrator)),
          $sformatf("a disable from the second cycle after a window keeps its integrator %04h, before it %04h",
                    integrator, previous_integrator));
    run_sum(600, 128);
    finish_update();
    section_done();

    section("control timing, 3 cycles after the window's last cycle");
    set_gains(6, 10, 15);
    reset_loop();
    show_timing = 1'b1;
    run_sum(5000, 128);
    run_sum(-7000, 128);
    finish_update();
    show_timing = 1'b0;
    section_done();

    section("random windows, gains and holds");
    reset_loop();
    for (int i = 0; i < 40; i++) begin
      set_gains(random_between(0, 15), random_between(0, 15), (i < 20) ? 1 : random_between(0, 3));
      case (random_between(0, 5))
        0: fill_constant(random_between(0, 256));
        1: fill_ramp(random_between(0, 256), random_between(0, 256));
        2: fill_random(random_between(0, 128), random_between(128, 256));
        3: fill_sum(random_between(-20000, 20000), random_between(0, 128));
        4: fill_sum(random_between(-200, 200), random_between(0, 128));
        default: begin
          for (int j = 0; j < WINDOW; j++) begin
            fills[j] = random_between(0, 1) * 256;
          end
        end
      endcase
      run_window();
      if (random_between(0, 7) == 0) begin
        run_cycles(random_between(0, 2000));
        hold_start(random_between(0, 1) == 1);
        hold_cycles(random_between(1, 50));
        hold_end();
      end
    end
    finish_update();
    section_done();

    section("gain registers written while the loop runs");
    set_gains(6, 14, 1);
    reset_loop();
    run_sum(500, 128);
    set_gains(6, 14, 3);
    run_sum(10, 128);
    expect_window(-1, -1, 0, "dwell_shift 1 raised to 3 after 1 quiet window: a calm window keeps acquisition");
    set_gains(2, 9, 3);
    run_sum(-20000, 128);
    check((window_kp == 0) && (window_ki == 3), "kp_shift and ki_shift written in a window apply to its update");
    hold_start(1'b0);
    hold_cycles(10);
    hold_end();
    // Lower dwell_shift below the quiet count
    set_gains(6, 14, 3);
    for (int i = 0; i < 5; i++) begin
      run_sum(1000, 128);
    end
    set_gains(6, 14, 1);
    run_sum(10, 128);
    expect_window(-1, -1, 1, "dwell_shift 3 lowered to 1 after 5 quiet windows: the next calm window enters tracking");
    finish_update();
    section_done();

    // Plant a wrong integrator in the reference for 2 cycles
    section("check of the checker");
    set_gains(11, 12, 15);
    reset_loop();
    run_sum(12345, 128);
    finish_update();
    planted = 1'b1;
    shown_integrator = shown_integrator + 1;
    drive(128);
    drive(128);
    shown_integrator = shown_integrator - 1;
    drive(128);
    planted = 1'b0;
    check(planted_caught == 2, $sformatf("a wrong integrator is caught in %0d of 2 cycles", planted_caught));

    $display("ifl_vcxo_loop: %0d windows, %0d cycles compared", window_number, cycles_watched);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures in checks and compared cycles", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20_000_000_000);
    $display("ifl_vcxo_loop: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
