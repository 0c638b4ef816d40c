// Register load duty counters

`timescale 1ns/1ps

package ifl_load_duty_pkg;

  // Set while the chip's rst_n pin is low
  bit chip_in_reset = 1'b0;

endpackage

// Count the cycles of one clock in which a load condition is high
// The condition is sampled at the rising edge, before the registers that it steers take their new values.
module ifl_load_duty_counter #(
  parameter string GROUP = "gate",
  parameter int    BITS = 0,
  parameter bit    ACTIVE = 1'b1
) (
  input logic clk,
  input logic load
);

  longint cycles = 0;
  longint loads = 0;
  longint reset_loads = 0;
  longint unknown = 0;
  string  path;
  int     cut;

  always @(posedge clk) begin
    cycles++;
    if (load === 1'b1) begin
      loads++;
      if (ifl_load_duty_pkg::chip_in_reset) begin
        reset_loads++;
      end
    end else if (load !== 1'b0) begin
      unknown++;
    end
  end

  // Report the instance that holds this counter, one line a group
  final begin
    if (ACTIVE) begin
      path = $sformatf("%m");
      cut = path.len() - 1;
      while (cut > 0 && path[cut] != ".") begin
        cut--;
      end
      path = path.substr(0, cut - 1);
      $display("LOAD DUTY;%s;%s;%0d;%0d;%0d;%0d;%0d", path, GROUP, BITS, cycles, loads, reset_loads, unknown);
    end
  end

endmodule

// Follow the chip's reset pin and count the run's core and line-in cycles
module ifl_load_duty_run (
  input logic clk_core,
  input logic li_clk,
  input logic rst_n
);

  longint core_cycles = 0;
  longint line_cycles = 0;

  always @(rst_n) begin
    if (rst_n === 1'b1 && ifl_load_duty_pkg::chip_in_reset) begin
      $display("%0.1f ns load duty: rst_n released at core cycle %0d", $realtime, core_cycles);
    end else if (rst_n !== 1'b1 && !ifl_load_duty_pkg::chip_in_reset) begin
      $display("%0.1f ns load duty: rst_n asserted at core cycle %0d", $realtime, core_cycles);
    end
    ifl_load_duty_pkg::chip_in_reset = (rst_n !== 1'b1);
  end

  always @(posedge clk_core) begin
    core_cycles++;
    if (core_cycles % 10000 == 0) begin
      $display("%0.1f ns load duty: %0d core cycles, %0d line-in cycles", $realtime, core_cycles, line_cycles);
    end
  end

  always @(posedge li_clk) begin
    line_cycles++;
  end

  final begin
    $display("%0.1f ns load duty: run ended after %0d core cycles and %0d line-in cycles", $realtime, core_cycles,
             line_cycles);
    $display("LOAD DUTY;run;core clock;0;%0d;0;0;0", core_cycles);
    $display("LOAD DUTY;run;line-in clock;0;%0d;0;0;0", line_cycles);
  end

endmodule

bind matariki_ifl ifl_load_duty_run u_load_duty_run (
  .clk_core(clk_core),
  .li_clk  (li_clk),
  .rst_n   (rst_n)
);
