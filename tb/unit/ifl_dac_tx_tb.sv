// DAC transmitter unit testbench

`timescale 1ps / 1ps

module ifl_dac_tx_tb;

  localparam int HALF = 16276;
  localparam int SETTLE = 5000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fifo_ready = 1'b0;
  logic        fifo_empty;
  logic [8:0]  fifo_fill;
  logic        rd_en;
  logic [23:0] rd_data = '0;
  logic        rd_valid = 1'b0;
  logic [11:0] dac_data;
  logic        dac_frame;
  logic        dac_clk;

  ifl_dac_tx dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fifo_ready(fifo_ready),
    .fifo_empty(fifo_empty),
    .fifo_fill (fifo_fill),
    .rd_en     (rd_en),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .dac_data  (dac_data),
    .dac_frame (dac_frame),
    .dac_clk   (dac_clk)
  );

  always #(HALF) clk = ~clk;

  int errors = 0;

  // Read side of the egress FIFO: data two edges after the read request
  logic [23:0] stored [$];
  logic [23:0] stage_data = '0;
  logic        stage_valid = 1'b0;
  int          reads = 0;
  int          underflows = 0;

  assign fifo_fill = 9'(stored.size());
  assign fifo_empty = (stored.size() == 0);

  int          next_value = 24'h101001;
  logic        read_request = 1'b0;

  // Sample the combinational read request a quarter period before the edge
  always @(negedge clk) begin
    #(HALF / 2);
    read_request = rd_en;
  end

  always @(posedge clk) begin
    rd_data <= stage_data;
    rd_valid <= stage_valid;
    stage_valid <= read_request;
    if (read_request && (stored.size() != 0)) begin
      stage_data <= stored.pop_front();
      reads++;
    end else if (read_request) begin
      stage_data <= '0;
      underflows++;
    end
  end

  task automatic push(input int count);
    for (int i = 0; i < count; i++) begin
      stored.push_back(24'(next_value));
      next_value = next_value + 24'h010101;
    end
  endtask

  // Rebuild samples from the two halves at the pins
  logic [11:0] i_seen = '0;
  int expected_value = 24'h101001;
  int nonzero = 0;
  int zeros = 0;
  int order_errors = 0;
  int frame_errors = 0;
  int clock_errors = 0;
  bit frame_check = 1'b0;

  always @(posedge clk) begin
    #(SETTLE);
    i_seen = dac_data;
    if (frame_check && (dac_frame !== 1'b1)) begin
      frame_errors++;
    end
    if (dac_clk !== 1'b1) begin
      clock_errors++;
    end
  end

  always @(negedge clk) begin
    #(SETTLE);
    if (dac_frame !== 1'b0) begin
      frame_errors++;
    end
    if (dac_clk !== 1'b0) begin
      clock_errors++;
    end
    if ({dac_data, i_seen} === 24'h000000) begin
      zeros++;
    end else begin
      nonzero++;
      if ({dac_data, i_seen} !== 24'(expected_value)) begin
        order_errors++;
      end
      expected_value = expected_value + 24'h010101;
    end
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      $display("  pass: %s", name);
    end else begin
      $display("  FAIL: %s", name);
      errors++;
    end
  endtask

  initial begin
    $display("ifl_dac_tx: reset");
    #(1);
    rst_n = 1'b0;
    #(100000);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    frame_check = 1'b1;

    $display("ifl_dac_tx: zero output while the FIFO is not ready");
    push(200);
    repeat (40) @(negedge clk);
    check((reads == 0) && (nonzero == 0), "no read and zero output while not ready");

    $display("ifl_dac_tx: playback once ready");
    fifo_ready = 1'b1;
    repeat (100) @(negedge clk);
    check((reads >= 96) && (reads <= 100), "one read a cycle");
    push(100);
    repeat (210) @(negedge clk);
    check((reads == 300) && (nonzero == 300) && (order_errors == 0), "I and Q halves rebuild every sample in order");

    $display("ifl_dac_tx: underflow and restart at half fill");
    zeros = 0;
    repeat (20) @(negedge clk);
    check((stored.size() == 0) && (zeros == 20), "zero output after the FIFO ran empty");
    check(underflows == 1, $sformatf("one read of the empty FIFO flags the underflow (%0d)", underflows));
    push(127);
    repeat (40) @(negedge clk);
    check((reads == 300) && (stored.size() == 127), "no read below half fill");
    push(1);
    repeat (200) @(negedge clk);
    check((reads == 428) && (nonzero == 428) && (order_errors == 0), "playback resumes at 128 with no sample lost");
    check(underflows == 2, $sformatf("no read of the empty FIFO while it refills, one when it runs empty again (%0d)", underflows));
    check(frame_errors == 0, "dac_frame 1 in the I half and 0 in the Q half");
    check(clock_errors == 0, "dac_clk follows the clock");

    $display("ifl_dac_tx: ready dropped in mid-playback");
    push(200);
    repeat (20) @(negedge clk);
    fifo_ready = 1'b0;
    @(negedge clk);
    zeros = 0;
    repeat (20) @(negedge clk);
    check(zeros >= 18, "zero output once not ready");

    $display("ifl_dac_tx: check of the checker");
    order_errors = 0;
    stored.delete();
    next_value = 24'h777777;
    push(130);
    fifo_ready = 1'b1;
    repeat (200) @(negedge clk);
    if (order_errors == 0) begin
      $display("  FAIL: a wrong sample was not caught");
      errors++;
    end else begin
      $display("  pass: a wrong sample is caught");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(500_000_000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
