// Load duty of every clock gate

bind ifl_clock_gate ifl_load_duty_counter u_load_duty (
  .clk (clk),
  .load(enable)
);
