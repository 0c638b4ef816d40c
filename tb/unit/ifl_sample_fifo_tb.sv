// Sample FIFO unit testbench

`timescale 1ns / 1ps

module ifl_sample_fifo_tb;

  realtime    wr_half_period = 16.27;
  realtime    rd_half_period = 4.347;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n;
  logic        rd_rst_n;
  logic        rd_start = 1'b1;
  bit          checking = 1'b0;
  logic        wr_en = 1'b0;
  logic [23:0] wr_data = 24'd0;
  logic        wr_ready;
  logic        wr_full;
  logic [8:0]  wr_fill;
  logic        wr_overflow;
  logic        rd_en = 1'b0;
  logic [23:0] rd_data;
  logic        rd_valid;
  logic        rd_ready;
  logic        rd_empty;
  logic [8:0]  rd_fill;
  logic        rd_underflow;

  ifl_sample_fifo dut (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_full     (wr_full),
    .wr_fill     (wr_fill),
    .wr_overflow (wr_overflow),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_start    (rd_start),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_empty    (rd_empty),
    .rd_fill     (rd_fill),
    .rd_underflow(rd_underflow)
  );

  always #(wr_half_period) wr_clk = ~wr_clk;
  always #(rd_half_period) rd_clk = ~rd_clk;

  int          errors;
  bit          corrupt;
  int          write_rate = 100;
  int          read_rate = 100;
  bit          traffic = 1'b0;
  logic [23:0] sequence_number = 24'd1;
  logic [23:0] queue [$];
  logic [23:0] stale_limit = 24'd0;
  logic [23:0] reset_sequence = 24'd0;
  int          reset_window = 0;
  int          words_read;
  int          overflow_count;
  int          overflow_expected;
  int          underflow_count;
  int          zero_reads;
  bit          read_pipe [2];
  bit          read_hold = 1'b0;
  bit          read_once = 1'b0;
  bit          start_dropped = 1'b0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  // Drive writes and model the accepted words
  always @(posedge wr_clk) begin
    if (wr_en & wr_ready & ~wr_full) begin
      queue.push_back(wr_data);
    end
    if (wr_en & wr_ready & wr_full) begin
      overflow_expected++;
    end
    if (wr_overflow) begin
      overflow_count++;
    end
    if (!wr_ready && !start_dropped) begin
      queue.delete();
    end
    if (checking && wr_full !== (wr_fill == 9'd256)) fail("wr_full disagrees with wr_fill");
    if (wr_fill > 9'd256) fail("wr_fill above depth");
    #1;
    wr_en = traffic & wr_ready & (($urandom % 100) < write_rate);
    if (wr_en) begin
      wr_data = sequence_number;
      sequence_number++;
    end
  end

  // Drive reads and check each returned word
  always @(posedge rd_clk) begin
    if (checking && reset_window == 0) begin
      if (rd_valid !== read_pipe[1]) fail("rd_valid not two edges after the read");
    end
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = rd_en & rd_ready;
    if (rd_underflow) underflow_count++;
    if (rd_valid) begin
      if (rd_data == 24'd0) begin
        zero_reads++;
      end else begin
        words_read++;
        if (rd_data <= stale_limit) begin
          fail($sformatf("stale word %0d after a reset", rd_data));
        end else if (reset_window > 0 && rd_data <= reset_sequence) begin
          // Accept a word that was in flight when the reset began
          while (queue.size() > 0 && queue[0] <= rd_data) void'(queue.pop_front());
        end else begin
          if (corrupt && words_read == 50) queue[0] ^= 24'h1;
          while (queue.size() > 0 && queue[0] != rd_data && reset_window > 0) begin
            void'(queue.pop_front());
          end
          if (queue.size() == 0) begin
            fail($sformatf("word %0d read but never accepted", rd_data));
          end else if (queue[0] != rd_data) begin
            fail($sformatf("word %0d read, expected %0d", rd_data, queue[0]));
            void'(queue.pop_front());
          end else begin
            void'(queue.pop_front());
          end
        end
      end
    end
    if (checking && rd_empty !== (rd_fill == 9'd0)) fail("rd_empty disagrees with rd_fill");
    if (reset_window > 0) reset_window--;
    #1;
    rd_en = (traffic & ~read_hold & rd_ready & (($urandom % 100) < read_rate)) | (read_once & rd_ready);
    read_once = 1'b0;
  end

  // Check that no side is ready while the other is in reset
  always @(posedge wr_clk) begin
    if (!rd_rst_n && wr_ready && $realtime > 100) begin
      #0.1;
      if (!rd_rst_n && wr_ready) fail("wr_ready high while the read side is in reset");
    end
  end

  always @(posedge rd_clk) begin
    if (!wr_rst_n && rd_ready && $realtime > 100) begin
      #0.1;
      if (!wr_rst_n && rd_ready) fail("rd_ready high while the write side is in reset");
    end
  end

  task automatic reset_side(input bit write_side, input int cycles);
    reset_window = 200;
    fork
      begin
        // Reads requested from three read edges on must not return older words
        @(negedge wr_rst_n or negedge rd_rst_n);
        reset_sequence = sequence_number - 24'd1;
        repeat (3) @(posedge rd_clk);
        stale_limit = reset_sequence;
      end
    join_none
    if (write_side) begin
      @(negedge wr_clk);
      #($urandom % 15);
      wr_rst_n = 1'b0;
      repeat (cycles) @(posedge wr_clk);
      #1;
      wr_rst_n = 1'b1;
    end else begin
      @(negedge rd_clk);
      #($urandom % 4);
      rd_rst_n = 1'b0;
      read_pipe[0] = 1'b0;
      read_pipe[1] = 1'b0;
      repeat (cycles) @(posedge rd_clk);
      #1;
      rd_rst_n = 1'b1;
    end
    reset_window = 200;
  endtask

  // Take one read and reset the write side before its word is back, either
  // before or after the word is captured. The word must still come back
  // whole, two edges after the read.
  task automatic write_reset_after_read(input int edges_after);
    logic [23:0] expected;
    $display("case write side reset %0d edge(s) after a read", edges_after);
    read_hold  = 1'b1;
    write_rate = 100;
    traffic    = 1'b1;
    wait (rd_fill >= 9'd8);
    repeat (4) @(posedge rd_clk);
    @(negedge rd_clk);
    read_once = 1'b1;
    @(posedge rd_clk iff (rd_en && rd_ready));
    expected = queue[0];
    reset_window = 200;
    repeat (edges_after) @(posedge rd_clk);
    #1;
    reset_sequence = sequence_number - 24'd1;
    wr_rst_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge rd_clk);
        stale_limit = reset_sequence;
      end
    join_none
    if (edges_after == 0) @(posedge rd_clk);
    @(negedge rd_clk);
    if (rd_valid !== 1'b1 || rd_data !== expected) begin
      fail($sformatf("read before the write reset returned %06h (valid %b), expected %06h", rd_data, rd_valid, expected));
    end
    repeat (3) @(posedge wr_clk);
    #1;
    wr_rst_n  = 1'b1;
    read_hold = 1'b0;
    reset_window = 200;
  endtask

  task automatic wait_ready();
    fork
      wait (wr_ready);
      wait (rd_ready);
    join
    reset_window = 200;
  endtask

  task automatic run_traffic(input int rd_cycles);
    traffic = 1'b1;
    repeat (rd_cycles) @(posedge rd_clk);
  endtask

  task automatic drain();
    traffic    = 1'b0;
    write_rate = 0;
    repeat (20) @(posedge wr_clk);
    read_rate = 100;
    traffic   = 1'b1;
    wait (rd_empty);
    repeat (20) @(posedge rd_clk);
    traffic = 1'b0;
    repeat (10) @(posedge rd_clk);
    if (queue.size() != 0) fail($sformatf("%0d words left unread", queue.size()));
  endtask

  task automatic run_case(input string name);
    int start_read = words_read;
    $display("case %s", name);
    wait_ready();
    // Use the first cycle after ready
    if (!wr_en && !wr_ready) fail("write side not ready");
    write_rate = 100;
    read_rate  = 30;
    run_traffic(600);
    write_rate = 60;
    read_rate  = 100;
    run_traffic(3000);
    reset_side(1'b1, 3);
    wait_ready();
    write_rate = 100;
    read_rate  = 40;
    run_traffic(900);
    reset_side(1'b0, 1);
    wait_ready();
    run_traffic(900);
    reset_side(1'b1, 1);
    reset_side(1'b0, 5);
    wait_ready();
    run_traffic(900);
    // Short resets of either side at random points of the traffic
    repeat (12) begin
      reset_side(1'($urandom), 1 + $urandom % 2);
      wait_ready();
      run_traffic(100 + $urandom % 300);
    end
    write_reset_after_read(0);
    wait_ready();
    run_traffic(300);
    write_reset_after_read(1);
    wait_ready();
    run_traffic(300);
    drain();
    $display("  %0d words read", words_read - start_read);
  endtask

  // Hold the write side back until the reader starts it. Writes offered
  // before then are dropped without an overflow, and a start that drops
  // stops the writes but keeps the words already taken.
  task automatic start_case();
    int          edges;
    int          overflows_before;
    logic [8:0]  fill_held;
    $display("case write side held until the reader starts it");
    traffic  = 1'b0;
    rd_start = 1'b0;
    reset_side(1'b0, 2);
    wait (rd_ready);
    overflows_before = overflow_count;
    // Offer writes after the write driver has set wr_en low for the cycle
    repeat (40) begin
      @(posedge wr_clk);
      #2;
      wr_en   = 1'b1;
      wr_data = 24'hFFFFFF;
    end
    @(posedge wr_clk);
    #2;
    wr_en = 1'b0;
    repeat (4) @(posedge rd_clk);
    if (wr_ready) fail("wr_ready before the start");
    if (wr_fill != 9'd0 || rd_fill != 9'd0) fail($sformatf("fill %0d/%0d before the start", wr_fill, rd_fill));
    if (overflow_count != overflows_before) fail("overflow before the start");

    // Start the write side, then count its clock edges until it takes data
    @(negedge rd_clk);
    rd_start = 1'b1;
    edges = 0;
    while (!wr_ready && edges < 10) begin
      @(posedge wr_clk);
      #0.1;
      edges++;
    end
    if (edges < 2 || edges > 4) fail($sformatf("wr_ready %0d write edges after the start", edges));
    $display("  write side ready %0d write edges after the start", edges);
    reset_window = 200;
    write_rate = 100;
    read_rate  = 20;
    run_traffic(300);

    // Drop the start: writes stop, the words taken stay in order
    read_hold = 1'b1;
    start_dropped = 1'b1;
    @(negedge rd_clk);
    rd_start = 1'b0;
    repeat (4) @(posedge wr_clk);
    #0.1;
    if (wr_ready) fail("wr_ready after the start dropped");
    fill_held = wr_fill;
    repeat (40) @(posedge wr_clk);
    #0.1;
    if (wr_fill != fill_held) fail("words taken after the start dropped");
    read_hold = 1'b0;
    run_traffic(100);
    @(negedge rd_clk);
    rd_start = 1'b1;
    wait (wr_ready);
    start_dropped = 1'b0;
    run_traffic(600);
    drain();
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;

    // Slow write side and fast read side, as at the ingress
    repeat (3) @(posedge wr_clk);
    wr_rst_n = 1'b1;
    repeat (2) @(posedge rd_clk);
    rd_rst_n = 1'b1;
    checking = 1'b1;
    run_case("slow write, fast read");

    // Fill to overflow, then empty to underflow
    $display("case overflow and underflow");
    overflow_count    = 0;
    overflow_expected = 0;
    traffic    = 1'b1;
    write_rate = 100;
    read_rate  = 0;
    wait (wr_full);
    repeat (20) @(posedge wr_clk);
    if (overflow_count == 0) fail("no overflow pulse");
    if (wr_fill != 9'd256) fail($sformatf("wr_fill %0d when full", wr_fill));
    traffic = 1'b0;
    repeat (4) @(posedge wr_clk);
    if (overflow_count != overflow_expected) fail($sformatf("%0d overflow pulses for %0d dropped writes", overflow_count, overflow_expected));
    repeat (10) @(posedge rd_clk);
    if (rd_fill != 9'd256) fail($sformatf("rd_fill %0d when full", rd_fill));
    underflow_count = 0;
    zero_reads      = 0;
    drain();
    traffic    = 1'b1;
    read_rate  = 100;
    write_rate = 0;
    repeat (30) @(posedge rd_clk);
    traffic = 1'b0;
    repeat (4) @(posedge rd_clk);
    if (underflow_count == 0) fail("no underflow pulse");
    if (zero_reads != underflow_count) fail($sformatf("%0d zero words for %0d underflows", zero_reads, underflow_count));

    start_case();

    // Fast write side and slow read side, as at the egress
    wr_half_period = 4.333;
    rd_half_period = 16.31;
    reset_side(1'b1, 2);
    run_case("fast write, slow read");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
