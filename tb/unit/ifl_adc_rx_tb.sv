// ADC receiver unit testbench

`timescale 1ns / 1ps

module ifl_adc_rx_tb;

  // The delay lines have no delay in simulation, so each half changes in
  // the 2.0 ns after its edge only.
  localparam realtime HALF_PERIOD = 16.276;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [11:0] adc_data = 12'd0;
  logic        adc_frame = 1'b0;
  logic        fifo_ready = 1'b0;
  logic        wr_en;
  logic [23:0] wr_data;
  logic        frame_error;

  ifl_adc_rx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_frame  (adc_frame),
    .fifo_ready (fifo_ready),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .frame_error(frame_error)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int          errors;
  bit          corrupt;
  logic [23:0] sent [$];
  int          sent_count;
  int          written;
  int          frame_errors;
  int          bad_frames;
  bit          bad_frame_next;
  bit          checking;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $realtime, message);
    errors++;
  endtask

  // Launch the I half after each rising edge and the Q half after each falling edge
  always @(posedge clk) begin
    logic [23:0] sample;
    sample = {12'($urandom), 12'($urandom)};
    sent.push_back(sample);
    sent_count++;
    #(0.1 + ($urandom % 1900) / 1000.0);
    adc_data  = sample[11:0];
    adc_frame = ~bad_frame_next;
    if (bad_frame_next) bad_frames++;
    bad_frame_next = 1'b0;
  end

  always @(negedge clk) begin
    #(0.1 + ($urandom % 1900) / 1000.0);
    adc_data  = sent[sent.size()-1][23:12];
    adc_frame = 1'b0;
  end

  // Check every written sample against the launched ones
  always @(posedge clk) begin
    if (checking) begin
      if (frame_error) frame_errors++;
      if (wr_en & ~fifo_ready) fail("write while the FIFO is not ready");
      if (wr_en) begin
        while (sent.size() > 0 && sent[0] != wr_data && written == 0) void'(sent.pop_front());
        if (corrupt && written == 100) sent[0] ^= 24'h800;
        if (sent.size() == 0) begin
          fail("write with no sample launched");
        end else if (sent[0] != wr_data) begin
          fail($sformatf("wrote %h, expected %h", wr_data, sent[0]));
          void'(sent.pop_front());
        end else begin
          void'(sent.pop_front());
        end
        written++;
      end else if (fifo_ready && written > 0) begin
        fail("no write while the FIFO is ready");
      end
    end
  end

  // Drop launched samples that were not written while the FIFO was not ready
  always @(posedge clk) begin
    if (checking && !fifo_ready && written > 0 && sent.size() > 3) begin
      void'(sent.pop_front());
    end
  end

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    checking = 1'b1;

    $display("case capture while the FIFO is ready");
    @(posedge clk);
    #1 fifo_ready = 1'b1;
    repeat (500) @(posedge clk);
    if (written < 495) fail($sformatf("only %0d samples written", written));

    $display("case FIFO not ready");
    #1 fifo_ready = 1'b0;
    repeat (20) @(posedge clk);
    #1 fifo_ready = 1'b1;
    written = 0;
    repeat (200) @(posedge clk);

    $display("case frame errors");
    repeat (3) begin
      bad_frame_next = 1'b1;
      repeat (10) @(posedge clk);
    end
    if (frame_errors != bad_frames) fail($sformatf("%0d frame errors for %0d bad frames", frame_errors, bad_frames));

    $display("case reset in mid-stream");
    #1 rst_n = 1'b0;
    checking = 1'b0;
    repeat (2) @(posedge clk);
    if (wr_en) fail("write in reset");
    #1 rst_n = 1'b1;
    checking = 1'b1;
    written = 0;
    repeat (200) @(posedge clk);
    if (written < 195) fail($sformatf("only %0d samples written after reset", written));

    if (errors == 0) begin
      $display("checked %0d launched samples", sent_count);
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
