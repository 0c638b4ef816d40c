// Destuffer unit testbench

`timescale 1ps / 1ps

module ifl_destuffer_tb;

  localparam int HALF = 4340;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic [7:0]   in_byte = '0;
  logic         in_sof = 1'b0;
  logic         in_cw_start = 1'b0;
  logic         locked = 1'b1;
  logic         fifo_ready = 1'b1;
  logic         wr_en;
  logic [23:0]  wr_data;
  logic [127:0] telemetry;
  logic [9:0]   samples_in_frame;
  logic         frame_tick;
  logic         justification_error;

  ifl_destuffer dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .in_byte            (in_byte),
    .in_sof             (in_sof),
    .in_cw_start        (in_cw_start),
    .locked             (locked),
    .fifo_ready         (fifo_ready),
    .wr_en              (wr_en),
    .wr_data            (wr_data),
    .telemetry          (telemetry),
    .samples_in_frame   (samples_in_frame),
    .frame_tick         (frame_tick),
    .justification_error(justification_error)
  );

  localparam logic [7:0] SYNC [8] = '{8'hB5, 8'h2C, 8'h6E, 8'h91, 8'h3A, 8'hD7, 8'h48, 8'hE3};

  always #(HALF) clk = ~clk;

  int errors = 0;
  int cycle = 0;
  logic [23:0] sent_samples [$];
  int byte0_edges [$];
  int write_count = 0;
  int data_errors = 0;
  int latency_errors = 0;
  int ticks = 0;
  int justification_errors = 0;
  int sample_base = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // Compare each write with the next expected sample and its timing
  always @(negedge clk) begin
    if (wr_en) begin
      write_count++;
      if ((sent_samples.size() == 0) || (wr_data != sent_samples[0])) begin
        data_errors++;
      end
      if ((byte0_edges.size() == 0) || ((cycle - byte0_edges[0]) != 3)) begin
        latency_errors++;
      end
      if (sent_samples.size() > 0) begin
        void'(sent_samples.pop_front());
      end
      if (byte0_edges.size() > 0) begin
        void'(byte0_edges.pop_front());
      end
    end
    if (frame_tick) begin
      ticks++;
    end
    if (justification_error) begin
      justification_errors++;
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

  function automatic logic [23:0] sample_value(int slot);
    return 24'((sample_base + slot) * 24'h010203 + 24'h5A5A5A);
  endfunction

  function automatic logic [7:0] telemetry_value(int index);
    return 8'(8'hC0 + index + sample_base);
  endfunction

  // Send one frame in codeword order with 16 idle cycles for each parity field
  task automatic send_frame(input int samples, input logic [7:0] copy [3], input bit expect_writes);
    int first;
    int slot;
    logic [23:0] word;
    logic [7:0] value;
    for (int c = 0; c < 8; c++) begin
      first = (c == 7) ? 32 : 35;
      for (int d = 0; d < 239; d++) begin
        if (d == 0) begin
          value = SYNC[c];
        end else if (d < first) begin
          value = 8'h55 ^ 8'(d);
          if ((d == 1) && (c < 3)) begin
            value = copy[c];
          end
          if ((d == 2) || (d == 3)) begin
            value = telemetry_value(2 * c + d - 2);
          end
        end else begin
          slot = ((c == 7) ? 476 : 68 * c) + (d - first) / 3;
          word = (slot < samples) ? sample_value(slot) : 24'h000000;
          value = word[8 * ((d - first) % 3) +: 8];
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_byte = value;
        in_sof = (c == 0) && (d == 0);
        in_cw_start = (d == 0);
        if ((d >= first) && (((d - first) % 3) == 0) && (slot < samples) && expect_writes) begin
          sent_samples.push_back(word);
          byte0_edges.push_back(cycle + 1);
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_cw_start = 1'b0;
      repeat (15) @(negedge clk);
    end
    repeat (8) @(negedge clk);
    sample_base += 1000;
  endtask

  function automatic bit telemetry_matches(int base);
    for (int j = 0; j < 16; j++) begin
      if (telemetry[8 * j +: 8] != 8'(8'hC0 + j + base)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_frame(input int samples, input logic [7:0] copy [3], input int expect_count,
                           input bit expect_error, input string name);
    int writes_before;
    int errors_before;
    int base;
    writes_before = write_count;
    errors_before = justification_errors;
    base = sample_base;
    send_frame(samples, copy, 1'b1);
    check((write_count - writes_before) == expect_count, $sformatf("%s: %0d samples written", name, expect_count));
    check(samples_in_frame == 10'(expect_count), $sformatf("%s: samples_in_frame %0d", name, expect_count));
    check((justification_errors - errors_before) == (expect_error ? 1 : 0), $sformatf("%s: justification error %0d", name, expect_error));
    check(telemetry_matches(base), $sformatf("%s: telemetry published", name));
  endtask

  initial begin
    logic [7:0] copies [3];
    int writes_before;
    int ticks_before;

    $display("ifl_destuffer: reset");
    #(1);
    rst_n = 1'b0;
    #(40000);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("ifl_destuffer: frames of 544, 545 and 543 samples");
    copies = '{8'h0F, 8'h0F, 8'h0F};
    run_frame(544, copies, 544, 1'b0, "544");
    copies = '{8'hF0, 8'hF0, 8'hF0};
    run_frame(545, copies, 545, 1'b0, "545");
    copies = '{8'h00, 8'h00, 8'h00};
    run_frame(543, copies, 543, 1'b0, "543");
    check(data_errors == 0, "every sample written in slot order");
    check(latency_errors == 0, "write request 3 edges after the sample's first byte register");
    check(ticks == 3, "one frame tick per frame");

    $display("ifl_destuffer: justification vote");
    copies = '{8'hF0, 8'h00, 8'hF0};
    run_frame(545, copies, 545, 1'b0, "one copy wrong");
    copies = '{8'hF1, 8'hF2, 8'hE0};
    run_frame(545, copies, 545, 1'b0, "one bit wrong in each copy");
    copies = '{8'h03, 8'h03, 8'h03};
    run_frame(544, copies, 544, 1'b1, "tie between 543 and 544");
    copies = '{8'h3C, 8'h3C, 8'h3C};
    run_frame(544, copies, 544, 1'b1, "distance over 2");
    check(data_errors == 0, "samples still in order");

    $display("ifl_destuffer: no writes while not ready or not locked");
    writes_before = write_count;
    fifo_ready = 1'b0;
    copies = '{8'h0F, 8'h0F, 8'h0F};
    send_frame(544, copies, 1'b0);
    check(write_count == writes_before, "no write while the FIFO is not ready");
    fifo_ready = 1'b1;
    locked = 1'b0;
    writes_before = write_count;
    ticks_before = ticks;
    send_frame(544, copies, 1'b0);
    check(write_count == writes_before, "no write while unlocked");
    check(ticks == ticks_before, "no frame tick while unlocked");
    locked = 1'b1;
    run_frame(544, copies, 544, 1'b0, "after relock");
    check((data_errors == 0) && (latency_errors == 0), "same order and latency after relock");

    $display("ifl_destuffer: check of the checker");
    sent_samples.push_front(24'hFFFFFF);
    byte0_edges.push_front(cycle);
    copies = '{8'h0F, 8'h0F, 8'h0F};
    send_frame(544, copies, 1'b1);
    if (data_errors == 0) begin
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
    #(2_000_000_000);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
