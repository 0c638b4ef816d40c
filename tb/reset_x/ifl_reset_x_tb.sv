// Chip four-state reset testbench

`timescale 1ns / 1ps

module ifl_reset_x_tb;

  localparam time RESET_START = 60ns;
  localparam time RESET_LENGTH = 400ns;
  localparam time RESET_ACTED = 200ns;
  localparam time RUN_AFTER_RESET = 6us;
  localparam int REPORT_LIMIT = 10;

  // Clocks at their nominal rates, every edge on an even picosecond
  logic clk_core = 1'b0;
  logic li_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic vcxo_clk = 1'b0;
  logic spi_sclk = 1'b0;

  initial forever #4.340ns clk_core = ~clk_core;
  initial #3ns forever #13.020ns li_clk = ~li_clk;
  initial #1ns forever #16.276ns adc_clk = ~adc_clk;
  initial #7ns forever #16.276ns vcxo_clk = ~vcxo_clk;
  initial #11ns forever #25ns spi_sclk = ~spi_sclk;

  // Inputs, all known from the start
  logic        rst_n = 1'b1;
  logic        adc_frame = 1'b0;
  logic [11:0] adc_data = 12'h000;
  logic [11:0] li_data = 12'h000;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  // ADC halves change 1 ns after each edge, I with adc_frame high after a rising edge
  always @(adc_clk) begin
    #1ns;
    adc_frame = adc_clk;
    adc_data = 12'($urandom);
  end

  // Line-in data changes midway between line clock edges
  always @(li_clk) begin
    #6.510ns;
    li_data = 12'($urandom);
  end

  wire        dac_clk;
  wire        dac_frame;
  wire [11:0] dac_data;
  wire        lo_clk;
  wire [11:0] lo_data;
  wire        spi_miso;
  wire        irq;
  wire        vcxo_ctl;
  wire        lock;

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

  // Sample on odd picoseconds, where no clock edge falls, so every value has settled
  logic checking = 1'b0;
  int   samples = 0;
  int   unknown = 0;
  int   unknown_by_output [string];

  task automatic check(input string name, input logic [11:0] value, input int width);
    logic [11:0] mask;
    mask = 12'((1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown++;
      if (!unknown_by_output.exists(name)) begin
        unknown_by_output[name] = 0;
      end
      unknown_by_output[name]++;
      if (unknown <= REPORT_LIMIT) begin
        $display("reset x: %s = %b at %0t", name, value & mask, $time);
      end
    end
  endtask

  initial begin
    #1ps;
    forever begin
      #1ns;
      if (checking) begin
        samples++;
        check("irq", 12'(irq), 1);
        check("lock", 12'(lock), 1);
        check("vcxo_ctl", 12'(vcxo_ctl), 1);
        check("spi_miso", 12'(spi_miso), 1);
        check("lo_clk", 12'(lo_clk), 1);
        check("lo_data", lo_data, 12);
        check("dac_clk", 12'(dac_clk), 1);
        check("dac_frame", 12'(dac_frame), 1);
        check("dac_data", dac_data, 12);
      end
    end
  end

  // Count output edges, so that a stopped forwarded clock does not pass unseen
  int lo_clk_edges = 0;
  int dac_clk_edges = 0;

  always @(posedge lo_clk) if (checking) lo_clk_edges++;
  always @(posedge dac_clk) if (checking) dac_clk_edges++;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_START);
    $display("reset x: rst_n low at %0t for %0t, every clock running", $time, RESET_LENGTH);
    rst_n = 1'b0;
    #(RESET_ACTED);
    checking = 1'b1;
    $display("reset x: checking the control outputs from %0t", $time);
    #(RESET_LENGTH - RESET_ACTED);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %0t", $time);
    #(RUN_AFTER_RESET);

    $display("reset x: %0d samples, %0d unknown values, %0d lo_clk and %0d dac_clk rising edges",
             samples, unknown, lo_clk_edges, dac_clk_edges);
    foreach (unknown_by_output[name]) begin
      $display("reset x: %s unknown in %0d samples", name, unknown_by_output[name]);
    end
    if (unknown != 0 || samples == 0 || lo_clk_edges == 0 || dac_clk_edges == 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
