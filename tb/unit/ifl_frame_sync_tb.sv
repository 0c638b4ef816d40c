// Frame sync unit testbench

`timescale 1ps / 1ps

module ifl_frame_sync_tb;

  localparam int HALF = 4340;
  localparam int FRAME = 2040;
  localparam int SLIP_BYTES = 2 * FRAME + 8;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       in_valid = 1'b0;
  logic [7:0] in_byte = '0;
  logic       in_word_start = 1'b0;
  logic       slip;
  logic       locked;
  logic       hunting;
  logic       out_valid;
  logic [7:0] out_byte;
  logic       out_sof;
  logic       sync_errors_tick;
  logic       lock_lost;
  logic       lock_gained;

  ifl_frame_sync dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_byte         (in_byte),
    .in_word_start   (in_word_start),
    .slip            (slip),
    .locked          (locked),
    .hunting         (hunting),
    .out_valid       (out_valid),
    .out_byte        (out_byte),
    .out_sof         (out_sof),
    .sync_errors_tick(sync_errors_tick),
    .lock_lost       (lock_lost),
    .lock_gained     (lock_gained)
  );

  localparam logic [7:0] SYNC [8] = '{8'hB5, 8'h2C, 8'h6E, 8'h91, 8'h3A, 8'hD7, 8'h48, 8'hE3};

  always #(HALF) clk = ~clk;

  int errors = 0;
  int byte_count = 0;
  int frame_position = 0;
  int word_phase = 0;
  int wrong_in_frame = 0;
  int hunting_since = 0;

  // Event counters, sampled between edges
  int slips = 0;
  int gains = 0;
  int losses = 0;
  int sync_ticks = 0;
  int sofs = 0;
  int bad_sof = 0;
  int passed = 0;
  int pass_errors = 0;
  int last_slip_byte = 0;
  int slip_spacing_errors = 0;

  always @(negedge clk) begin
    if (slip) begin
      slips++;
      if ((byte_count - last_slip_byte) != SLIP_BYTES) begin
        slip_spacing_errors++;
      end
      last_slip_byte = byte_count;
    end
    if (lock_gained) begin
      gains++;
    end
    if (lock_lost) begin
      losses++;
    end
    if (sync_errors_tick) begin
      sync_ticks++;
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

  // Drive one byte a cycle and sample the outputs before the edge
  // Frame byte 0 is word_phase bytes after a line word start.
  task automatic send_frames(input int frames, input int wrong_sync_bytes);
    logic [7:0] value;
    for (int f = 0; f < frames; f++) begin
      for (int n = 0; n < FRAME; n++) begin
        if (n < 8) begin
          value = SYNC[n];
          if (n < wrong_sync_bytes) begin
            value = ~value;
          end
        end else begin
          value = 8'($urandom_range(0, 255));
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_byte = value;
        in_word_start = (((n + 3 - word_phase) % 3) == 0);
        #1;
        if (out_sof) begin
          sofs++;
          if (n != 0) begin
            bad_sof++;
          end
        end
        if (out_valid) begin
          passed++;
          if (out_byte != value) begin
            pass_errors++;
          end
        end
        @(posedge clk);
        byte_count++;
      end
    end
  endtask

  initial begin
    $display("ifl_frame_sync: reset");
    #(1);
    rst_n = 1'b0;
    #(40000);
    rst_n = 1'b1;
    @(negedge clk);
    check(hunting && !locked, "hunting after reset");

    $display("ifl_frame_sync: lock after two good frames");
    send_frames(1, 0);
    check(!locked && !hunting, "checking after the first sync word");
    send_frames(1, 0);
    check(locked && (gains == 1), "locked after the second sync word");
    check(sofs == 0, "no frame passed before the next frame start");
    sofs = 0;
    passed = 0;
    send_frames(3, 0);
    check((sofs == 3) && (bad_sof == 0), "one sof per frame at line byte 0");
    check((passed == 3 * FRAME) && (pass_errors == 0), "every byte passed unchanged while locked");

    $display("ifl_frame_sync: tolerance while locked");
    send_frames(1, 2);
    check(locked && (sync_ticks == 1), "two wrong sync bytes accepted and counted");
    send_frames(3, 3);
    check(locked && (losses == 0), "three misses keep lock");
    send_frames(1, 1);
    check(locked && (sync_ticks == 2), "a hit clears the misses");
    send_frames(3, 3);
    check(locked, "three misses again keep lock");

    $display("ifl_frame_sync: loss after four misses");
    send_frames(1, 8);
    check(!locked && hunting && (losses == 1), "fourth miss drops lock");

    $display("ifl_frame_sync: relock at the same byte position");
    sofs = 0;
    bad_sof = 0;
    send_frames(4, 0);
    check(locked && (gains == 2), "relocked after two good frames");
    check((sofs == 2) && (bad_sof == 0), "sof again at line byte 0");

    $display("ifl_frame_sync: a failed check returns to hunt");
    send_frames(4, 8);
    check(hunting && (losses == 2), "lock lost on corrupt sync words");
    send_frames(1, 0);
    check(!hunting && !locked, "checking after one sync word");
    send_frames(1, 3);
    check(hunting, "a check with wrong bytes is not accepted");

    $display("ifl_frame_sync: sync word one byte off the word phase");
    rst_n = 1'b0;
    #(20000);
    rst_n = 1'b1;
    gains = 0;
    slips = 0;
    byte_count = 0;
    last_slip_byte = 0;
    slip_spacing_errors = 0;
    word_phase = 1;
    send_frames(5, 0);
    check(!locked && (gains == 0), "not accepted at byte 1 of a word");
    check((slips == 2) && (slip_spacing_errors == 0), "slip every 4088 bytes while hunting");

    $display("ifl_frame_sync: sync word two bytes off the word phase");
    word_phase = 2;
    send_frames(5, 0);
    check(!locked && (gains == 0), "not accepted at byte 2 of a word");

    $display("ifl_frame_sync: aligned again after slips");
    word_phase = 0;
    send_frames(3, 0);
    check(locked && (gains == 1), "locked once the word phase is right");

    $display("ifl_frame_sync: check of the checker");
    last_slip_byte = byte_count;
    slip_spacing_errors = 0;
    rst_n = 1'b0;
    #(20000);
    rst_n = 1'b1;
    word_phase = 1;
    byte_count = byte_count + 1;
    send_frames(3, 0);
    if (slip_spacing_errors == 0) begin
      $display("  FAIL: a wrong slip spacing was not caught");
      errors++;
    end else begin
      $display("  pass: a wrong slip spacing is caught");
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
