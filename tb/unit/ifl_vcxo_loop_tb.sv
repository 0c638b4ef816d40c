// VCXO loop unit testbench

`timescale 1ps / 1ps

module ifl_vcxo_loop_tb;

  localparam int HALF = 4340;
  localparam int UPDATE = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        enable = 1'b1;
  logic        hold = 1'b0;
  logic [8:0]  fill = 9'd128;
  logic [3:0]  kp_shift = 4'd8;
  logic [3:0]  ki_shift = 4'd4;
  logic        vcxo_ctl;
  logic [15:0] integrator;

  ifl_vcxo_loop dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .hold      (hold),
    .fill      (fill),
    .kp_shift  (kp_shift),
    .ki_shift  (ki_shift),
    .vcxo_ctl  (vcxo_ctl),
    .integrator(integrator)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;
  int model_integrator = 32768;
  int model_control = 32768;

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

  // Floor division by a power of two, as an arithmetic shift does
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

  task automatic model_update();
    int error;
    error = int'(fill) - 128;
    if (hold || !enable) begin
      model_control = model_integrator;
      return;
    end
    model_integrator = saturate(model_integrator + shift_down(16 * error, int'(ki_shift)));
    model_control = saturate(model_integrator + shift_down(256 * error, int'(kp_shift)));
  endtask

  // Run whole update periods and follow them in the model
  task automatic run_updates(input int count);
    repeat (count) begin
      @(posedge clk iff dut.update_tick);
      model_update();
    end
    repeat (4) @(negedge clk);
  endtask

  // Count vcxo_ctl ones over a number of 16-cycle steps
  task automatic measure_density(input int steps, output int ones);
    ones = 0;
    repeat (steps) begin
      repeat (16) @(negedge clk);
      ones += int'(vcxo_ctl);
    end
  endtask

  initial begin
    int ones;
    int expected_ones;
    logic [15:0] held_value;

    $display("ifl_vcxo_loop: reset");
    #(1);
    rst_n = 1'b0;
    #(40000);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(integrator == 16'h8000, "integrator 0x8000 after reset");

    $display("ifl_vcxo_loop: half fill holds the integrator");
    run_updates(2);
    check(integrator == 16'h8000, "no change at fill 128");
    measure_density(512, ones);
    check((ones >= 255) && (ones <= 257), "density one half at control 0x8000");
    check(integrator == 16'h8000, "still 0x8000 after the measurement");

    $display("ifl_vcxo_loop: a filling FIFO raises the integrator and the control");
    fill = 9'd138;
    run_updates(3);
    check(int'(integrator) == model_integrator, $sformatf("integrator %0d, model %0d", integrator, model_integrator));
    check(model_integrator == 32768 + 30, "plus 10 a period at the reset gains");
    check(dut.control == 16'(model_control), $sformatf("control %0d, model %0d", dut.control, model_control));
    hold = 1'b1;
    run_updates(1);
    measure_density(2048, ones);
    hold = 1'b0;
    expected_ones = (2048 * model_integrator) / 65536;
    check((ones >= expected_ones - 1) && (ones <= expected_ones + 1), $sformatf("density %0d of 2048 while held, expected %0d", ones, expected_ones));

    $display("ifl_vcxo_loop: an emptying FIFO lowers it");
    fill = 9'd100;
    run_updates(2);
    check(int'(integrator) == model_integrator, $sformatf("integrator %0d, model %0d", integrator, model_integrator));
    check(int'(integrator) < 32768 + 30, "integrator falls below half fill");
    check(dut.control == 16'(model_control), $sformatf("control %0d, model %0d", dut.control, model_control));

    $display("ifl_vcxo_loop: arithmetic shift rounds down");
    ki_shift = 4'd6;
    fill = 9'd127;
    run_updates(1);
    check(int'(integrator) == model_integrator, $sformatf("e = -1: integrator %0d, model %0d", integrator, model_integrator));
    fill = 9'd129;
    run_updates(1);
    check(int'(integrator) == model_integrator, $sformatf("e = +1: integrator %0d, model %0d", integrator, model_integrator));

    $display("ifl_vcxo_loop: hold and disable freeze the integrator");
    ki_shift = 4'd4;
    fill = 9'd200;
    hold = 1'b1;
    run_updates(2);
    check(int'(integrator) == model_integrator, "integrator frozen while hold");
    check(dut.control == integrator, "control equals the integrator while hold");
    hold = 1'b0;
    enable = 1'b0;
    run_updates(2);
    check(int'(integrator) == model_integrator, "integrator frozen while disabled");
    check(dut.control == integrator, "control equals the integrator while disabled");
    enable = 1'b1;

    // The core holds the loop while the downlink is unlocked or disabled,
    // when the egress FIFO is empty. Unheld, the reset gains would take
    // the control from half scale to 0 within these 260 updates.
    $display("ifl_vcxo_loop: held through a long loss of lock at an empty FIFO");
    fill = 9'd0;
    hold = 1'b1;
    held_value = integrator;
    run_updates(260);
    check(integrator == held_value, $sformatf("integrator %04h after 260 held updates, was %04h", integrator, held_value));
    check(dut.control == integrator, "control equals the integrator while held");
    measure_density(2048, ones);
    expected_ones = (2048 * int'(held_value)) / 65536;
    check((ones >= expected_ones - 1) && (ones <= expected_ones + 1), $sformatf("density %0d of 2048 while held, expected %0d", ones, expected_ones));
    fill = 9'd128;
    hold = 1'b0;
    run_updates(2);
    check(int'(integrator) == model_integrator, "integrator resumes from the held value at half fill");

    $display("ifl_vcxo_loop: saturation at both ends");
    ki_shift = 4'd0;
    kp_shift = 4'd0;
    fill = 9'd256;
    run_updates(17);
    check((integrator == 16'hFFFF) && (model_integrator == 65535), "integrator saturates at 65535");
    check(dut.control == 16'hFFFF, "control saturates at 65535");
    fill = 9'd0;
    run_updates(33);
    check((integrator == 16'h0000) && (model_integrator == 0), "integrator saturates at 0");
    check(dut.control == 16'h0000, "control saturates at 0");
    measure_density(256, ones);
    check(ones == 0, "no ones at control 0");

    $display("ifl_vcxo_loop: check of the checker");
    fill = 9'd140;
    ki_shift = 4'd4;
    kp_shift = 4'd8;
    run_updates(1);
    model_integrator = model_integrator + 1;
    if (int'(integrator) == model_integrator) begin
      $display("  FAIL: a wrong integrator was not caught");
      errors++;
    end else begin
      $display("  pass: a wrong integrator is caught");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $display("BENCH FAIL: watchdog expired");
    $fatal(1, "timeout");
  end

endmodule
