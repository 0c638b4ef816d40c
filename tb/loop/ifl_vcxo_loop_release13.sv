// VCXO control loop of release 1.3 (commit 2583ed3), with an unused dwell_shift input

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

  localparam logic [15:0] INTEGRATOR_RESET = 16'h8000;
  localparam logic [8:0]  FILL_TARGET = 9'd128;
  localparam logic [18:0] FULL_SCALE = 19'h0FFFF;

  logic        frozen;
  logic [10:0] tick_count;
  logic        update_tick;
  logic        step_tick;
  logic        integrate_step;
  logic        control_step;
  logic signed [9:0]  error;
  logic signed [13:0] error_scaled_i;
  logic signed [17:0] error_scaled_p;
  logic signed [18:0] integral_term;
  logic signed [18:0] proportional_term;
  logic signed [18:0] integrator_sum;
  logic signed [18:0] control_sum;
  logic [15:0] integrator_next;
  logic [15:0] control_next;
  logic [15:0] control;
  logic [15:0] accumulator;
  logic [16:0] accumulator_sum;

  assign frozen = hold || !enable;

  // Count the update period and the output step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 11'd1;
    end
  end

  assign update_tick = (tick_count == 11'd2047);
  assign step_tick = (tick_count[3:0] == 4'd15);

  // Sample the fill error at each update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      integrate_step <= 1'b0;
      control_step <= 1'b0;
    end else begin
      integrate_step <= update_tick;
      control_step <= integrate_step;
      if (update_tick) begin
        error <= $signed({1'b0, fill}) - $signed({1'b0, FILL_TARGET});
      end
    end
  end

  // Scale the error by 16 and 256, then shift right by the gains
  assign error_scaled_i = $signed({error, 4'b0000}) >>> ki_shift;
  assign error_scaled_p = $signed({error, 8'b0000_0000}) >>> kp_shift;
  assign integral_term = 19'(error_scaled_i);
  assign proportional_term = 19'(error_scaled_p);

  // Saturate both sums to 0..65535
  assign integrator_sum = $signed({3'b000, integrator}) + integral_term;
  assign control_sum = $signed({3'b000, integrator}) + proportional_term;

  always_comb begin
    integrator_next = integrator_sum[15:0];
    if (integrator_sum < 0) begin
      integrator_next = '0;
    end else if (integrator_sum > $signed(FULL_SCALE)) begin
      integrator_next = '1;
    end
    control_next = control_sum[15:0];
    if (control_sum < 0) begin
      control_next = '0;
    end else if (control_sum > $signed(FULL_SCALE)) begin
      control_next = '1;
    end
  end

  // Integrate, then add the proportional term to the new value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= INTEGRATOR_RESET;
      control <= INTEGRATOR_RESET;
    end else if (frozen) begin
      control <= integrator;
    end else if (integrate_step) begin
      integrator <= integrator_next;
    end else if (control_step) begin
      control <= control_next;
    end
  end

  // Step the first-order modulator every sixteen cycles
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
