// Framer unit testbench

`timescale 1ns / 1ps

module ifl_framer_tb;

  localparam int FRAME = 2040;
  localparam int START_LEAD = 493;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         enable = 1'b1;
  logic         frame_phase_ok;
  logic         fifo_start;
  logic         fifo_rd_en;
  logic [23:0]  fifo_rd_data = 24'd0;
  logic         fifo_rd_valid = 1'b0;
  logic         fifo_ready = 1'b1;
  logic [8:0]   fifo_fill = 9'd128;
  logic [127:0] telemetry;
  logic         fr_valid;
  logic [7:0]   fr_byte;
  logic         fr_sof;
  logic         fr_cw_start;
  logic         fr_cw_last;
  logic [9:0]   samples_in_frame;
  logic         frame_tick;

  ifl_framer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .frame_phase_ok  (frame_phase_ok),
    .fifo_start      (fifo_start),
    .fifo_rd_en      (fifo_rd_en),
    .fifo_rd_data    (fifo_rd_data),
    .fifo_rd_valid   (fifo_rd_valid),
    .fifo_ready      (fifo_ready),
    .fifo_fill       (fifo_fill),
    .telemetry       (telemetry),
    .fr_valid        (fr_valid),
    .fr_byte         (fr_byte),
    .fr_sof          (fr_sof),
    .fr_cw_start     (fr_cw_start),
    .fr_cw_last      (fr_cw_last),
    .samples_in_frame(samples_in_frame),
    .frame_tick      (frame_tick)
  );

  always #4.34 clk = ~clk;

  localparam logic [7:0] SYNC [8] = '{8'hB5, 8'h2C, 8'h6E, 8'h91, 8'h3A, 8'hD7, 8'h48, 8'hE3};

  int          errors;
  bit          corrupt;
  int          cycle;
  int          phase;
  logic [23:0] next_sample = 24'h000101;
  int          request_edge [$];
  int          read_edges [$];
  logic        read_stage;

  // Frame under capture
  logic [7:0]  captured [FRAME];
  int          captured_edge [FRAME];
  int          position = -1;
  int          frames_seen;
  int          sof_edge;
  int          last_sof_edge;
  bit          sof_phase_ok;
  logic [23:0] frame_first_sample;
  int          expected_samples;
  bit          expected_live;
  int          frame_samples;
  bit          decision_phase_ok [$];
  bit          decision_live [$];
  int          decision_samples [$];
  logic [23:0] decision_first_sample [$];
  int          first_byte_latency_errors;

  // ADC side start, as the framer must raise it
  logic        start_model;
  int          start_rise_edge = -1;

  // Frame cut by a reset of the FIFO's ADC side
  int          cut_frame = -1;
  logic [23:0] cut_next_sample;
  int          cut_live_samples;

  // Framer and ingress FIFO together, for the start after each reset
  logic         adc_clk = 1'b0;
  logic         uplink_rst_n = 1'b0;
  logic         adc_rst_n = 1'b0;
  logic         uplink_enable = 1'b1;
  logic [23:0]  adc_sample = 24'd1;
  logic         ingress_start;
  logic         ingress_rd_en;
  logic [23:0]  ingress_rd_data;
  logic         ingress_rd_valid;
  logic         ingress_ready;
  logic [8:0]   ingress_fill;
  logic         adc_ready;
  logic         adc_overflow;
  logic         ingress_underflow;
  // verilator lint_off UNUSEDSIGNAL
  logic         adc_full;
  logic [8:0]   adc_fill;
  logic         ingress_empty;
  logic         startup_valid;
  logic [7:0]   startup_byte;
  logic         startup_sof;
  logic         startup_cw_start;
  logic         startup_cw_last;
  logic [9:0]   startup_samples;
  logic         startup_tick;
  // verilator lint_on UNUSEDSIGNAL

  ifl_sample_fifo u_ingress_fifo (
    .wr_clk      (adc_clk),
    .wr_rst_n    (adc_rst_n),
    .wr_en       (adc_ready),
    .wr_data     (adc_sample),
    .wr_ready    (adc_ready),
    .wr_full     (adc_full),
    .wr_fill     (adc_fill),
    .wr_overflow (adc_overflow),
    .rd_clk      (clk),
    .rd_rst_n    (uplink_rst_n),
    .rd_start    (ingress_start),
    .rd_en       (ingress_rd_en),
    .rd_data     (ingress_rd_data),
    .rd_valid    (ingress_rd_valid),
    .rd_ready    (ingress_ready),
    .rd_empty    (ingress_empty),
    .rd_fill     (ingress_fill),
    .rd_underflow(ingress_underflow)
  );

  ifl_framer u_startup_framer (
    .clk             (clk),
    .rst_n           (uplink_rst_n),
    .enable          (uplink_enable),
    .frame_phase_ok  (frame_phase_ok),
    .fifo_start      (ingress_start),
    .fifo_rd_en      (ingress_rd_en),
    .fifo_rd_data    (ingress_rd_data),
    .fifo_rd_valid   (ingress_rd_valid),
    .fifo_ready      (ingress_ready),
    .fifo_fill       (ingress_fill),
    .telemetry       (telemetry),
    .fr_valid        (startup_valid),
    .fr_byte         (startup_byte),
    .fr_sof          (startup_sof),
    .fr_cw_start     (startup_cw_start),
    .fr_cw_last      (startup_cw_last),
    .samples_in_frame(startup_samples),
    .frame_tick      (startup_tick)
  );

  always #16.276 adc_clk = ~adc_clk;

  int          adc_overflows;
  int          ingress_underflows;
  int          order_errors;
  logic [23:0] last_read = 24'd0;
  logic [3:0]  start_history = 4'd0;
  int          reading_fill;
  int          reading_frames;
  int          frame_starts;
  int          first_reading_start;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Show the first failures of the checks made every cycle, then count them
  int repeated_failures;

  task automatic fail_often(input string message);
    if (repeated_failures < 20) $display("FAIL cycle %0d: %s", cycle, message);
    repeated_failures++;
    errors++;
  endtask

  // Model the FIFO read port: data two edges after the request
  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase <= (phase + 1) % 3;
    fifo_rd_valid <= read_stage;
    if (read_stage) begin
      fifo_rd_data <= next_sample;
      next_sample  <= next_sample + 24'h010101;
    end
    read_stage <= fifo_rd_en & fifo_ready;
    if (fifo_rd_en & fifo_ready) read_edges.push_back(cycle);
  end

  assign frame_phase_ok = (phase == 0);

  // Model the start: raised START_LEAD edges before a frame start while the
  // FIFO is ready and the uplink enabled, dropped as soon as either is not
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_model <= 1'b0;
    end else if (!(enable & fifo_ready)) begin
      start_model <= 1'b0;
    end else if (dut.running && (int'(dut.codeword) * 255 + int'(dut.index)) == FRAME - START_LEAD) begin
      start_model <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_start !== start_model) fail_often($sformatf("fifo_start %b, expected %b", fifo_start, start_model));
      if (!fifo_start && fifo_rd_en) fail_often("read before the ADC side was started");
    end
    if (fifo_start === 1'b1 && start_rise_edge < 0) start_rise_edge = cycle - 1;
    if (fifo_start !== 1'b1) start_rise_edge = -1;
  end

  // Capture each frame from the byte register
  always @(posedge clk) begin
    if (rst_n) begin
      if (fr_sof) begin
        if (position >= 0 && position != FRAME) fail($sformatf("frame of %0d cycles", position));
        position  = 0;
        frame_samples = samples_in_frame;
        sof_edge  = cycle - 1;
        if (!frame_tick) fail("no frame_tick with fr_sof");
      end else if (frame_tick) begin
        fail("frame_tick without fr_sof");
      end
      if (position >= 0 && position < FRAME) begin
        automatic int d = position % 255;
        if (fr_valid !== (d < 239)) fail($sformatf("fr_valid %b at codeword byte %0d", fr_valid, d));
        if (fr_cw_start !== (d == 0)) fail("fr_cw_start misplaced");
        if (fr_cw_last !== (d == 238)) fail("fr_cw_last misplaced");
        if (fr_sof !== (position == 0)) fail("fr_sof misplaced");
        captured[position]      = fr_byte;
        captured_edge[position] = cycle - 1;
        position++;
        if (position == FRAME) check_frame();
      end else if (position == FRAME) begin
        if (fr_valid) fail("bytes after a frame without a new fr_sof");
      end else if (fr_valid) begin
        fail("bytes before the first frame");
      end
    end
  end

  // Record the frame start decision as the framer sees it
  always @(posedge clk) begin
    if (rst_n && dut.frame_start) begin
      decision_phase_ok.push_back(frame_phase_ok);
      decision_live.push_back(enable & fifo_ready & start_model);
      if (enable & fifo_ready & start_model & (cycle - start_rise_edge < FRAME)) begin
        if (cycle - start_rise_edge != START_LEAD) fail($sformatf("ADC side started %0d edges before the first frame that reads", cycle - start_rise_edge));
      end
      if (!(enable & fifo_ready & start_model)) decision_samples.push_back(544);
      else if (fifo_fill >= 160) decision_samples.push_back(545);
      else if (fifo_fill < 96) decision_samples.push_back(543);
      else decision_samples.push_back(544);
      decision_first_sample.push_back(next_sample);
    end
  end

  // Offer the ADC side a new sample every cycle, as the ADC receiver does
  always @(posedge adc_clk) begin
    adc_sample <= adc_sample + 24'd1;
    start_history <= {start_history[2:0], ingress_start};
    if (adc_overflow) adc_overflows++;
    if (adc_ready && adc_rst_n && uplink_rst_n && start_history == 4'd0) fail_often("ADC side takes samples before its start");
  end

  // Check that the samples read follow each other with none lost
  always @(posedge clk) begin
    if (ingress_underflow) ingress_underflows++;
    if (ingress_rd_valid) begin
      if (ingress_rd_data == 24'd0) begin
        order_errors++;
      end else begin
        if (last_read != 24'd0 && ingress_rd_data != last_read + 24'd1) order_errors++;
        last_read = ingress_rd_data;
      end
    end
  end

  // Record the fill at each frame start that reads
  always @(posedge clk) begin
    if (uplink_rst_n && u_startup_framer.frame_start) begin
      frame_starts++;
      if (uplink_enable & ingress_ready & ingress_start) begin
        if (reading_frames == 0) begin
          reading_fill        = ingress_fill;
          first_reading_start = frame_starts;
        end
        reading_frames++;
      end
    end
  end

  // Reset one part at a random point of the frame, then check the first
  // frame that reads and the three after it
  task automatic start_after(input string kind);
    repeat ($urandom_range(1, FRAME)) @(posedge clk);
    #1;
    if (kind != "uplink") adc_rst_n = 1'b0;
    if (kind != "ADC") uplink_rst_n = 1'b0;
    repeat (3) @(posedge adc_clk);
    #1;
    adc_rst_n    = 1'b1;
    uplink_rst_n = 1'b1;
    adc_overflows      = 0;
    ingress_underflows = 0;
    order_errors       = 0;
    last_read          = 24'd0;
    reading_frames     = 0;
    frame_starts       = 0;
    if (!uplink_enable) begin
      wait (frame_starts == 4);
      if (reading_frames != 0 || adc_fill != 9'd0 || adc_overflows != 0) fail("ADC side started while the uplink is disabled");
      uplink_enable = 1'b1;
      frame_starts  = 0;
    end
    while (reading_frames < 4 && frame_starts < 7) @(posedge clk);
    if (reading_frames != 4) fail($sformatf("%s: %0d frames read of %0d", kind, reading_frames, frame_starts));
    if (reading_fill < 96 || reading_fill > 160) fail($sformatf("%s: first frame that reads starts at fill %0d", kind, reading_fill));
    if (adc_overflows != 0) fail($sformatf("%s: %0d ADC samples dropped at a full FIFO", kind, adc_overflows));
    if (ingress_underflows != 0) fail($sformatf("%s: %0d reads of an empty FIFO", kind, ingress_underflows));
    if (order_errors != 0) fail($sformatf("%s: %0d samples read out of order", kind, order_errors));
    $display("  %s reset: reads from frame start %0d on, which finds the fill at %0d", kind, first_reading_start,
             reading_fill);
  endtask

  // Check a captured frame against the frame format
  task automatic check_frame();
    logic [23:0] sample;
    int          slot;
    int          start;
    logic [7:0]  expected;
    int          mismatches = 0;
    int          first_read = -1;
    bit          cut_here;
    bit          cut_reached = 0;
    logic [23:0] sent;
    logic [23:0] wanted;

    sof_phase_ok       = decision_phase_ok.pop_front();
    expected_live      = decision_live.pop_front();
    expected_samples   = decision_samples.pop_front();
    frame_first_sample = decision_first_sample.pop_front();
    sample             = frame_first_sample;
    if (!sof_phase_ok) fail("frame started outside divider phase 0");
    if (frame_samples != expected_samples) fail($sformatf("samples_in_frame %0d, expected %0d", frame_samples, expected_samples));
    if (corrupt && frames_seen == 2) captured[8 * 255 / 8 + 1] ^= 8'h01;
    cut_here = (frames_seen == cut_frame);
    cut_live_samples = 0;
    for (int c = 0; c < 8; c++) begin
      start = (c == 7) ? 32 : 35;
      for (int d = 0; d < 239; d++) begin
        int p = c * 255 + d;
        if (d == 0) begin
          expected = SYNC[c];
        end else if (d < start) begin
          if (d == 1 && c < 3) expected = (expected_samples == 543) ? 8'h00 : (expected_samples == 545) ? 8'hF0 : 8'h0F;
          else if (d == 2) expected = telemetry[16 * c +: 8];
          else if (d == 3) expected = telemetry[16 * c + 8 +: 8];
          else expected = 8'h55 ^ 8'(d);
        end else begin
          slot = c * 68 + (d - start) / 3;
          if (cut_here && sample == cut_next_sample) cut_reached = 1;
          if (expected_live && slot < expected_samples && !cut_reached) begin
            expected = sample[8 * ((d - start) % 3) +: 8];
            if ((d - start) % 3 == 0) begin
              // The first byte must be loaded two edges after its read
              if (cut_here) begin
                cut_live_samples++;
              end else if (read_edges.size() == 0) begin
                fail($sformatf("no read for slot %0d", slot));
              end else begin
                if (captured_edge[p] - read_edges[0] != 2) begin
                  first_byte_latency_errors++;
                end
                void'(read_edges.pop_front());
              end
            end
            if ((d - start) % 3 == 2) sample = sample + 24'h010101;
          end else begin
            expected = 8'h00;
          end
        end
        // Compare whole samples, so that one sent in part is named
        if (d >= start) begin
          sent[8 * ((d - start) % 3) +: 8]   = captured[p];
          wanted[8 * ((d - start) % 3) +: 8] = expected;
          if ((d - start) % 3 == 2 && sent !== wanted) begin
            if (mismatches < 5) fail($sformatf("frame %0d slot %0d: sample %06h sent, expected %06h", frames_seen, slot, sent, wanted));
            else errors++;
            mismatches++;
          end
        end else if (captured[p] !== expected) begin
          if (mismatches < 5) fail($sformatf("frame %0d codeword %0d byte %0d: %h, expected %h", frames_seen, c, d, captured[p], expected));
          else errors++;
          mismatches++;
        end
      end
    end
    if (cut_here) begin
      $display("  frame %0d cut after %0d live samples", frames_seen, cut_live_samples);
      read_edges.delete();
      cut_frame = -1;
    end
    if (first_byte_latency_errors != 0) fail($sformatf("%0d samples not two edges after their read", first_byte_latency_errors));
    first_byte_latency_errors = 0;
    if (sof_edge - last_sof_edge != FRAME && frames_seen > 0) fail("frames not back to back");
    last_sof_edge = sof_edge;
    $display("  frame %0d: %0d samples, %s", frames_seen, frame_samples, expected_live ? "live" : "zero");
    frames_seen++;
  endtask

  // Change inputs only between frames, where the framer reads nothing
  task automatic at_frame_boundary();
    @(posedge clk iff (dut.running && dut.codeword == 3'd7 && dut.index == 8'd254));
    #1;
  endtask

  // Drop the FIFO's ready as a reset of its ADC side does, one edge after
  // the last change of the read port. With clear_port set, the read data,
  // its valid flag and a read in flight are cleared as well, which is the
  // most that such a reset may do to the read port.
  task automatic cut_read_port(input bit clear_port);
    if (clear_port) begin
      cut_next_sample = fifo_rd_valid ? next_sample - 24'h010101 : next_sample;
    end else begin
      cut_next_sample = read_stage ? next_sample + 24'h010101 : next_sample;
    end
    cut_frame  = frames_seen;
    fifo_ready = 1'b0;
    if (clear_port) begin
      fifo_rd_data  = 24'd0;
      fifo_rd_valid = 1'b0;
      read_stage    = 1'b0;
    end
  endtask

  // Cut a frame at one point of the first sample read in codeword 3, then
  // let the FIFO be ready again from the next frame. The points are the
  // read request taken (0), its word in the read port (1), and the first
  // (2) and second (3) byte in the byte register.
  task automatic cut_in_sample(input int point, input bit clear_port, input int ready_after = 0);
    at_frame_boundary();
    case (point)
      0: @(posedge clk iff (dut.codeword == 3'd3 && fifo_rd_en && fifo_ready));
      1: @(posedge clk iff (dut.codeword == 3'd3 && read_stage));
      default: begin
        @(posedge clk iff (dut.codeword == 3'd3 && dut.sample_position && dut.index_mod3 == 2'd2 && fifo_rd_valid));
        repeat (point - 2) @(posedge clk);
      end
    endcase
    #1;
    cut_read_port(clear_port);
    if (ready_after > 0) begin
      repeat (ready_after) @(posedge clk);
      #1;
    end else begin
      at_frame_boundary();
    end
    fifo_ready = 1'b1;
    run_frames(2);
  endtask

  task automatic run_frames(input int count);
    int target = frames_seen + count;
    wait (frames_seen == target);
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    for (int i = 0; i < 4; i++) telemetry[32 * i +: 32] = $urandom;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    $display("case justification by fill");
    fifo_fill = 9'd128;
    run_frames(1);
    #1 fifo_fill = 9'd200;
    run_frames(1);
    #1 fifo_fill = 9'd95;
    run_frames(1);
    #1 fifo_fill = 9'd160;
    run_frames(1);
    #1 fifo_fill = 9'd96;
    run_frames(1);

    $display("case FIFO not ready");
    at_frame_boundary();
    fifo_ready = 1'b0;
    run_frames(2);
    at_frame_boundary();
    fifo_ready = 1'b1;
    run_frames(1);

    $display("case uplink disabled");
    at_frame_boundary();
    enable = 1'b0;
    fifo_fill = 9'd250;
    run_frames(2);
    at_frame_boundary();
    enable = 1'b1;
    run_frames(2);

    // A reset of the FIFO's ADC side must not tear a sample whose first
    // byte is already sent, even where the FIFO clears its read data
    $display("case ADC side reset after a sample's first byte");
    cut_in_sample(2, 1'b1);
    $display("case ADC side reset after a sample's second byte");
    cut_in_sample(3, 1'b1);
    $display("case ADC side reset with a sample's word cleared before its first byte");
    cut_in_sample(1, 1'b1);
    $display("case ADC side reset with a read in flight");
    cut_in_sample(0, 1'b0);
    cut_in_sample(1, 1'b0);
    // A FIFO ready again within the cut frame leaves the rest of it zero
    $display("case ADC side reset shorter than a frame");
    cut_in_sample(2, 1'b1, 300);
    cut_in_sample(0, 1'b0, 150);
    $display("case ADC side reset at random points");
    repeat (6) begin
      at_frame_boundary();
      repeat ($urandom_range(60, 2000)) @(posedge clk);
      #1;
      cut_read_port(1'($urandom));
      at_frame_boundary();
      fifo_ready = 1'b1;
      run_frames(2);
    end

    $display("case reset in mid-frame");
    repeat (777) @(posedge clk);
    #1 rst_n = 1'b0;
    position = -1;
    frames_seen = 0;
    read_edges.delete();
    decision_phase_ok.delete();
    decision_live.delete();
    decision_samples.delete();
    decision_first_sample.delete();
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    run_frames(2);

    // The ADC side must not fill the FIFO before the framer reads it
    $display("case start after each reset, with the ingress FIFO");
    repeat (3) begin
      start_after("rst_n");
      start_after("uplink");
      start_after("ADC");
    end
    $display("case start with the uplink disabled");
    uplink_enable = 1'b0;
    start_after("uplink");
    uplink_enable = 1'b0;
    start_after("rst_n");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
