// Line-out transmitter unit testbench

`timescale 1ns / 1ps

module ifl_lo_tx_tb;

  localparam realtime PERIOD = 8.68;

  logic        clk_core = 1'b0;
  logic        rst_n_core;
  logic        rst_n;
  logic        test_mode = 1'b0;
  logic        in_valid = 1'b0;
  logic [7:0]  in_byte = 8'd0;
  logic        in_sof = 1'b0;
  logic        frame_phase_ok;
  logic        clk_lo_out;
  logic [11:0] lo_data;
  logic        lo_clk;

  ifl_lo_tx dut (
    .clk_core      (clk_core),
    .rst_n_core    (rst_n_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_byte       (in_byte),
    .in_sof        (in_sof),
    .frame_phase_ok(frame_phase_ok),
    .clk_lo_out    (clk_lo_out),
    .lo_data       (lo_data),
    .lo_clk        (lo_clk)
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  int          errors;
  bit          corrupt;
  bit          streaming;
  logic [7:0]  sent_byte [$];
  bit          sent_sof [$];
  realtime     sent_time [$];
  logic [11:0] rise_half;
  realtime     rise_time;
  int          words_checked;
  int          bytes_checked;
  realtime     worst_latency;
  realtime     last_core_rise;
  realtime     last_lo_rise;
  realtime     last_lo_fall;
  bit          checking_clock;
  bit          checking_words;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  always @(posedge clk_core) last_core_rise = $realtime;

  // Check the divided clock: rising with clk_core, high for 1.5 cycles, period 3
  always @(posedge lo_clk) begin
    if (checking_clock) begin
      if ($realtime - last_core_rise > 0.01) fail("lo_clk rises away from a clk_core rising edge");
      if (!test_mode && last_lo_rise > 0 && (($realtime - last_lo_rise) - 3 * PERIOD > 0.01 || ($realtime - last_lo_rise) - 3 * PERIOD < -0.01)) begin
        fail($sformatf("lo_clk period %0.3f ns", $realtime - last_lo_rise));
      end
    end
    last_lo_rise = $realtime;
  end

  always @(negedge lo_clk) begin
    if (checking_clock && !test_mode && (($realtime - last_lo_rise) - 1.5 * PERIOD > 0.01 || ($realtime - last_lo_rise) - 1.5 * PERIOD < -0.01)) begin
      fail($sformatf("lo_clk high for %0.3f ns", $realtime - last_lo_rise));
    end
    last_lo_fall = $realtime;
  end

  // Present one byte a cycle as a register output, with a frame start
  // every 60 bytes
  always @(posedge clk_core) begin
    #0.2;
    if (streaming) begin
      in_valid = 1'b1;
      in_byte  = 8'($urandom);
      in_sof   = (sent_byte.size() % 60 == 0);
      sent_byte.push_back(in_byte);
      sent_sof.push_back(in_sof);
      sent_time.push_back($realtime - 0.2);
    end else begin
      in_valid = 1'b0;
      in_sof   = 1'b0;
      in_byte  = 8'($urandom);
    end
  end

  // Rebuild each line word from its two halves and compare
  always @(posedge lo_clk) begin
    #2;
    rise_half = lo_data;
    rise_time = $realtime - 2;
  end

  always @(negedge lo_clk) begin
    logic [23:0] word;
    logic [23:0] expected;
    #2;
    word = {lo_data, rise_half};
    // A word launched at rising edge R holds the bytes whose register
    // edges were R-4, R-3 and R-2 cycles
    if (checking_words && sent_time.size() > 0) begin
      if (sent_time[0] < rise_time - 4 * PERIOD - 0.1) begin
        fail("byte not found in the expected line word");
        void'(sent_byte.pop_front());
        void'(sent_sof.pop_front());
        void'(sent_time.pop_front());
      end else if (sent_time[0] < rise_time - 4 * PERIOD + 0.1 && sent_byte.size() >= 3) begin
        expected = {sent_byte[2], sent_byte[1], sent_byte[0]};
        if (corrupt && words_checked == 33) expected ^= 24'h001000;
        if (sent_sof[1] || sent_sof[2]) fail("frame start away from bits 7:0");
        if (word !== expected) fail($sformatf("line word %h, expected %h", word, expected));
        // Measure each byte from its register edge to the edge that launches its last bit
        check_latency(rise_time - sent_time[0]);
        check_latency(($realtime - 2) - sent_time[1]);
        check_latency(($realtime - 2) - sent_time[2]);
        repeat (3) begin
          void'(sent_byte.pop_front());
          void'(sent_sof.pop_front());
          void'(sent_time.pop_front());
        end
        words_checked++;
      end
    end
  end

  task automatic check_latency(input realtime delay);
    bytes_checked++;
    if (delay > worst_latency) worst_latency = delay;
    if (delay > 4.5 * PERIOD + 0.01) fail($sformatf("byte launched %0.2f cycles after its register edge", delay / PERIOD));
  endtask

  // Align the bench stream so that each word starts with the byte loaded into lane 0
  task automatic start_stream();
    @(posedge clk_core iff frame_phase_ok);
    @(posedge clk_core);
    sent_byte.delete();
    sent_sof.delete();
    sent_time.delete();
    streaming      = 1'b1;
    checking_words = 1'b1;
  endtask

  task automatic stop_stream();
    checking_words = 1'b0;
    streaming      = 1'b0;
    repeat (12) @(posedge clk_core);
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst_n_core = 1'b0;
    rst_n      = 1'b0;
    repeat (3) @(posedge clk_core);
    #1 rst_n_core = 1'b1;
    repeat (2) @(posedge clk_core);
    #1 rst_n = 1'b1;
    repeat (6) @(posedge clk_core);
    checking_clock = 1'b1;

    $display("case word order and DDR halves");
    start_stream();
    repeat (3000) @(posedge clk_core);
    stop_stream();
    if (words_checked < 990) fail($sformatf("only %0d words checked", words_checked));

    $display("case uplink reset alone");
    #1 rst_n = 1'b0;
    repeat (2) @(posedge lo_clk);
    #3;
    if (lo_data !== 12'd0) fail("lo_data not zero in uplink reset");
    repeat (4) @(posedge clk_core);
    #1 rst_n = 1'b1;
    start_stream();
    repeat (600) @(posedge clk_core);
    stop_stream();

    $display("case test mode bypass");
    checking_clock = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    if (lo_clk !== 1'b1 || clk_lo_out !== 1'b1) fail("clk_lo not clk_core in test mode");
    @(negedge clk_core);
    #1;
    if (lo_clk !== 1'b0 || clk_lo_out !== 1'b0) fail("clk_lo not clk_core in test mode");
    test_mode = 1'b0;
    repeat (6) @(posedge clk_core);

    $display("worst byte: %0.2f cycles from its register edge to its last bit's launch", worst_latency / PERIOD);
    if (errors == 0) begin
      $display("checked %0d line words, %0d bytes", words_checked, bytes_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
