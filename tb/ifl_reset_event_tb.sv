// Interrupt events at a domain reset

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

module ifl_reset_event_tb;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_RESET = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;

  localparam logic [15:0] IRQ_LINE_FIFO_ERROR = 16'h0040;
  localparam logic [15:0] RESET_DOWNLINK = 16'h0002;
  localparam logic [15:0] RESET_LINE_IN = 16'h0004;

  localparam real RST_N_LOW_NS = 200.0;
  localparam real VCXO_PERIOD_NS = 32.552;

  // Core edges after the rise of lock: the line-in clock stops, and a late reset write of the first run
  localparam int GATE_EDGE = 1000;
  localparam int GATE_LI_CYCLES = 8;
  localparam int LATE_WRITE_EDGE = 1400;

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
  wire        cable_li_clk;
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
  logic li_clk_on = 1'b1;

  // Stop the line-in clock only while it is low, so that no edge is cut short
  assign li_clk = cable_li_clk & li_clk_on;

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
    .lo_data(lo_data),
    .li_clk (cable_li_clk),
    .li_data(li_data)
  );

  real core_period_ns = 8.6806;
  int  error_count = 0;

  task automatic fail(string message);
    error_count++;
    $display("%0.1f ns ERROR: %s", $realtime, message);
  endtask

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

  initial begin
    real edge_ns;
    edge_ns = 3.1;
    forever begin
      edge_ns = edge_ns + VCXO_PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      vcxo_clk = ~vcxo_clk;
    end
  end

  // Stop a run that hangs
  initial begin
    #3.0e6;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Record the pin edges that mark the events
  realtime lock_rise_ns = -1.0;
  realtime lock_fall_ns = -1.0;
  realtime irq_rise_ns = -1.0;

  always @(posedge lock) begin
    lock_rise_ns = $realtime;
  end

  always @(negedge lock) begin
    lock_fall_ns = $realtime;
  end

  always @(posedge irq) begin
    irq_rise_ns = $realtime;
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

  // Core edges between two edge times
  function automatic int edges_between(realtime from_ns, realtime to_ns);
    return int'((to_ns - from_ns) / core_period_ns);
  endfunction

  // Wait for a time given in core edges after the rise of lock, 2 ns past that edge
  task automatic wait_edge(int edge_count);
    realtime target;
    target = lock_rise_ns + real'(edge_count) * core_period_ns + 2.0;
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // Start the chip afresh and wait for the downlink to lock on the looped-back line
  task automatic start_chip();
    logic [15:0] ignored;
    rst_n = 1'b0;
    li_clk_on = 1'b1;
    adc.running = 1;

    // Clock the SPI shift logic once while rst_n is low, so that its clear acts from any start state
    spi_transfer(1, REG_ID, 16'd0, ignored);
    #(RST_N_LOW_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
    lock_rise_ns = -1.0;
    wait (lock_rise_ns >= 0.0);
    lock_fall_ns = -1.0;
    irq_rise_ns = -1.0;
  endtask

  // Stop the line-in clock for some of its cycles, which empties the line-in FIFO
  task automatic stop_line_in(int edge_count);
    wait_edge(edge_count);
    @(negedge cable_li_clk);
    #1;
    li_clk_on = 1'b0;
    repeat (GATE_LI_CYCLES) @(negedge cable_li_clk);
    #1;
    li_clk_on = 1'b1;
  endtask

  // Reference: the edge at which LINE_FIFO_ERROR reaches IRQ_STATUS, and the edge at which a write takes effect
  int event_edge = -1;
  int write_latency = -1;

  task automatic reference_run();
    logic [15:0] value;
    $display("reference run: line-in clock stopped with no reset nearby");
    start_chip();
    reg_write(REG_IRQ_STATUS, 16'h00FF);
    reg_write(REG_IRQ_ENABLE, IRQ_LINE_FIFO_ERROR);
    if (irq !== 1'b0) begin
      fail("irq is high before the line-in clock stops");
    end
    stop_line_in(GATE_EDGE);
    wait_edge(LATE_WRITE_EDGE);
    reg_write(REG_RESET, RESET_DOWNLINK);
    if (irq_rise_ns < 0.0) begin
      fail("no LINE_FIFO_ERROR after the line-in clock stopped");
      return;
    end
    if (lock_fall_ns < 0.0) begin
      fail("lock did not fall at the downlink reset");
      return;
    end

    // irq rises one core cycle after IRQ_STATUS takes the event
    event_edge = edges_between(lock_rise_ns, irq_rise_ns) - 1;
    write_latency = edges_between(lock_rise_ns, lock_fall_ns) - LATE_WRITE_EDGE;
    reg_read(REG_IRQ_STATUS, value);
    if ((value & IRQ_LINE_FIFO_ERROR) == 16'd0) begin
      fail($sformatf("IRQ_STATUS reads %04h after the event, LINE_FIFO_ERROR clear", value));
    end
    $display("reference run: LINE_FIFO_ERROR reaches IRQ_STATUS at edge %0d after lock, a write takes effect %0d edges after its start",
             event_edge, write_latency);
    if (event_edge <= GATE_EDGE || event_edge >= LATE_WRITE_EDGE) begin
      fail($sformatf("LINE_FIFO_ERROR at edge %0d, outside the stop of the line-in clock", event_edge));
    end
  endtask

  // One run with a reset written so that it takes effect `lead` edges before the event reaches IRQ_STATUS
  int downlink_leads_seen [int];

  task automatic reset_run(logic [15:0] reset_bits, string name, int lead);
    logic [15:0] value;
    int reset_edge;
    int measured_lead;
    bit expect_set;
    start_chip();
    reg_write(REG_IRQ_STATUS, 16'h00FF);
    reg_write(REG_IRQ_ENABLE, IRQ_LINE_FIFO_ERROR);
    fork
      stop_line_in(GATE_EDGE);
      begin
        wait_edge(event_edge - lead - write_latency);
        reg_write(REG_RESET, reset_bits);
      end
    join

    // The downlink reset shows its edge at lock, which it clears at once
    reset_edge = event_edge - lead;
    if (reset_bits == RESET_DOWNLINK) begin
      if (lock_fall_ns < 0.0) begin
        fail($sformatf("%s reset: lock did not fall", name));
        return;
      end
      reset_edge = edges_between(lock_rise_ns, lock_fall_ns);
    end
    measured_lead = event_edge - reset_edge;
    if (reset_bits == RESET_DOWNLINK) begin
      downlink_leads_seen[measured_lead] = 1;
      expect_set = (measured_lead <= 0);
    end else begin
      expect_set = (measured_lead <= 1);
    end

    // Check the bit, then again after the release
    #2000;
    reg_read(REG_IRQ_STATUS, value);
    $display("%s reset at edge %0d, event due at edge %0d: IRQ_STATUS reads %04h, LINE_FIFO_ERROR expected %0s",
             name, reset_edge, event_edge, value, expect_set ? "set" : "clear");
    if (((value & IRQ_LINE_FIFO_ERROR) != 16'd0) != expect_set) begin
      fail($sformatf("%s reset %0d edges before the event: LINE_FIFO_ERROR is %0s", name, measured_lead,
                     expect_set ? "clear" : "set"));
    end
    if (expect_set && irq_rise_ns >= 0.0 && edges_between(lock_rise_ns, irq_rise_ns) != event_edge + 1) begin
      fail($sformatf("%s reset: irq rose at edge %0d", name, edges_between(lock_rise_ns, irq_rise_ns)));
    end
    if (!expect_set && irq !== 1'b0) begin
      fail($sformatf("%s reset: irq is high with LINE_FIFO_ERROR lost", name));
    end
    reg_write(REG_RESET, 16'h0000);
    #5000;
    reg_read(REG_IRQ_STATUS, value);
    if (((value & IRQ_LINE_FIFO_ERROR) != 16'd0) != expect_set) begin
      fail($sformatf("%s reset: IRQ_STATUS reads %04h after the release", name, value));
    end
  endtask

  initial begin
    $display("test reset events");
    reference_run();
    if (event_edge >= 0 && write_latency >= 0) begin
      for (int lead = -2; lead <= 2; lead++) begin
        reset_run(RESET_DOWNLINK, "downlink", lead);
      end
      if (!downlink_leads_seen.exists(0) || !downlink_leads_seen.exists(1)) begin
        fail("the downlink resets missed the edge of the event or the one before it");
      end

      // The line-in reset has no pin that shows its edge, so its writes rely on the latency measured above
      for (int lead = 1; lead <= 2; lead++) begin
        reset_run(RESET_LINE_IN, "line-in", lead);
      end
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
