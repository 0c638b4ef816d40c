// VCXO control loop
//
// Sums the egress fill error over one frame length (2040 cycles), so that the
// write pattern of the frame cancels, and runs a proportional-integral filter
// with two gears on the sum. The control value drives a first-order
// pulse-density modulator that steps every 16 cycles.

module ifl_vcxo_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        hold,
  input  logic [8:0]  fill,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [3:0]  dwell_shift,
  output logic        vcxo_ctl,
  output logic [15:0] integrator
);

  localparam logic [10:0] WINDOW_LAST = 11'd2039;
  localparam int          FRACTION = 23;
  localparam logic [38:0] INTEGRATOR_RESET = 39'h40_0000_0000;
  localparam logic signed [40:0] INTEGRATOR_MAX = 41'sh007F_FFFF_FFFF;
  localparam logic signed [20:0] CONTROL_MAX = 21'sh0_FFFF;
  localparam logic [8:0]  FILL_TARGET = 9'd128;
  localparam logic [19:0] WIDE = 20'd16384;
  localparam logic [19:0] QUIET = 20'd4096;
  localparam logic [19:0] CALM = 20'd128;

  logic        frozen;
  logic [3:0]  step_count;
  logic        step_tick;
  logic [10:0] window_count;
  logic        window_end;
  logic signed [9:0]  error;
  logic signed [19:0] window_sum;
  logic signed [19:0] window_sum_next;
  logic signed [19:0] window_total;
  logic        update_step;
  logic        control_step;
  logic        tracking;
  logic [14:0] dwell;
  logic [14:0] dwell_last;
  logic [3:0]  kp_gear;
  logic [3:0]  ki_gear;
  logic [3:0]  ki_left;
  logic [19:0] magnitude;
  logic        wide;
  logic        quiet;
  logic        calm;
  logic [38:0] integrator_q;
  logic signed [40:0] integral_term;
  logic signed [40:0] integrator_sum;
  logic [38:0] integrator_next;
  logic signed [20:0] proportional_term;
  logic signed [20:0] control_sum;
  logic [15:0] control_next;
  logic [15:0] control;
  logic [15:0] accumulator;
  logic [16:0] accumulator_sum;

  assign frozen = hold || !enable;

  // Step the modulator every sixteen cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 4'd1;
    end
  end

  assign step_tick = (step_count == 4'd15);

  // Sum the fill error over each window of 2040 cycles, from the end of a hold
  assign error = $signed({1'b0, fill}) - $signed({1'b0, FILL_TARGET});
  assign window_end = (window_count == WINDOW_LAST);
  assign window_sum_next = window_sum + 20'(error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      window_sum <= '0;
      window_total <= '0;
      update_step <= 1'b0;
      control_step <= 1'b0;
    end else if (frozen) begin
      window_count <= '0;
      window_sum <= '0;
      update_step <= 1'b0;
      control_step <= 1'b0;
    end else begin
      update_step <= window_end;
      control_step <= update_step;
      if (window_end) begin
        window_count <= '0;
        window_sum <= '0;
        window_total <= window_sum_next;
      end else begin
        window_count <= window_count + 11'd1;
        window_sum <= window_sum_next;
      end
    end
  end

  // Gains of the gear: acquisition takes KP_SHIFT - 3 and KI_SHIFT - 6
  always_comb begin
    kp_gear = kp_shift;
    ki_gear = ki_shift;
    if (!tracking) begin
      kp_gear = (kp_shift < 4'd3) ? 4'd0 : kp_shift - 4'd3;
      ki_gear = (ki_shift < 4'd6) ? 4'd0 : ki_shift - 4'd6;
    end
  end

  assign ki_left = 4'd15 - ki_gear;

  // Integrator with 16 integer and 23 fraction bits: add S << (15 - ki)
  assign integral_term = 41'(window_total) <<< ki_left;
  assign integrator_sum = $signed({2'b00, integrator_q}) + integral_term;

  always_comb begin
    integrator_next = integrator_sum[38:0];
    if (integrator_sum < 0) begin
      integrator_next = '0;
    end else if (integrator_sum > INTEGRATOR_MAX) begin
      integrator_next = '1;
    end
  end

  // Control: integer part of the integrator plus S >>> kp
  assign proportional_term = 21'(window_total >>> kp_gear);
  assign control_sum = $signed({5'b00000, integrator_q[38:FRACTION]}) + proportional_term;

  always_comb begin
    control_next = control_sum[15:0];
    if (control_sum < 0) begin
      control_next = '0;
    end else if (control_sum > CONTROL_MAX) begin
      control_next = '1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_q <= INTEGRATOR_RESET;
      control <= INTEGRATOR_RESET[38:FRACTION];
    end else if (frozen) begin
      control <= integrator_q[38:FRACTION];
    end else if (update_step) begin
      integrator_q <= integrator_next;
    end else if (control_step) begin
      control <= control_next;
    end
  end

  assign integrator = integrator_q[38:FRACTION];

  // Gear: leave tracking on a wide error; enter it on a calm window after 2^DWELL_SHIFT - 1 quiet ones
  assign dwell_last = 15'((16'd1 << dwell_shift) - 16'd1);
  assign magnitude = window_total[19] ? 20'(-window_total) : 20'(window_total);
  assign wide = (magnitude >= WIDE);
  assign quiet = (magnitude < QUIET);
  assign calm = (magnitude < CALM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      dwell <= '0;
    end else if (frozen) begin
      tracking <= 1'b0;
      dwell <= '0;
    end else if (control_step) begin
      if (tracking) begin
        if (wide) begin
          tracking <= 1'b0;
          dwell <= '0;
        end
      end else if (!quiet) begin
        dwell <= '0;
      end else if (dwell < dwell_last) begin
        dwell <= dwell + 15'd1;
      end else if (calm) begin
        tracking <= 1'b1;
        dwell <= '0;
      end
    end
  end

  // First-order modulator: the carry drives vcxo_ctl for the next step
  assign accumulator_sum = {1'b0, accumulator} + {1'b0, control};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      vcxo_ctl <= 1'b0;
    end else if (step_tick) begin
      accumulator <= accumulator_sum[15:0];
      vcxo_ctl <= accumulator_sum[16];
    end
  end

endmodule
