// Line-in receiver unit testbench

`timescale 1ps / 1ps

module ifl_li_rx_tb;

  localparam int CORE_HALF = 4340;
  localparam int LINE_HALF = 3 * CORE_HALF;

  logic        clk_core = 1'b0;
  logic        clk_li = 1'b0;
  logic        rst_n = 1'b1;
  logic        rst_n_li = 1'b1;
  logic [11:0] li_data = '0;
  logic        slip = 1'b0;
  logic        rx_valid;
  logic [7:0]  rx_byte;
  logic        rx_word_start;
  logic        fifo_error;
  logic [4:0]  bit_offset;

  ifl_li_rx dut (
    .clk_li       (clk_li),
    .rst_n_li     (rst_n_li),
    .li_data      (li_data),
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .slip         (slip),
    .rx_valid     (rx_valid),
    .rx_byte      (rx_byte),
    .rx_word_start(rx_word_start),
    .fifo_error   (fifo_error),
    .bit_offset   (bit_offset)
  );

  int errors = 0;
  int line_offset = 0;
  bit line_running = 1'b1;
  int line_half = LINE_HALF;
  int word_count = 0;
  logic [23:0] line_word;

  // Run the core clock and a line clock three times slower
  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(1700);
    forever begin
      #(line_half);
      if (line_running) begin
        clk_li = ~clk_li;
      end
    end
  end

  // Line byte n of the stream is n mod 256
  function automatic logic stream_bit(int position);
    int line_byte;
    logic [7:0] value;
    if (position < 0) begin
      return 1'b0;
    end
    line_byte = position / 8;
    value = 8'(line_byte);
    return value[position % 8];
  endfunction

  // A deserializer whose words start line_offset bits ahead of the line words
  function automatic logic [23:0] received_word(int index);
    logic [23:0] word;
    for (int i = 0; i < 24; i++) begin
      word[i] = stream_bit(24 * index + i - line_offset);
    end
    return word;
  endfunction

  // Centre each half on its clock edge
  initial begin
    line_word = received_word(0);
    li_data = line_word[11:0];
    forever begin
      @(posedge clk_li);
      #(line_half / 2);
      li_data = line_word[23:12];
      @(negedge clk_li);
      #(line_half / 2);
      word_count++;
      line_word = received_word(word_count);
      li_data = line_word[11:0];
    end
  end

  // Follow the byte stream and count breaks in it
  int  expected = -1;
  int  stream_breaks = 0;
  int  bytes_seen = 0;
  int  error_pulses = 0;
  int  gaps = 0;
  bit  stream_check = 1'b0;

  always @(negedge clk_core) begin
    if (fifo_error) begin
      error_pulses++;
    end
    if (stream_check && !rx_valid && (expected >= 0)) begin
      gaps++;
    end
    if (stream_check && rx_valid) begin
      bytes_seen++;
      if (expected < 0) begin
        if (rx_word_start) begin
          for (int n = 0; n < 768; n += 3) begin
            if (8'(n) == rx_byte) begin
              expected = n + 1;
            end
          end
        end
      end else begin
        if ((rx_byte != 8'(expected)) || (rx_word_start != ((expected % 3) == 0))) begin
          stream_breaks++;
        end
        expected = (rx_byte == 8'(expected)) ? expected + 1 : -1;
      end
    end
  end

  // Check that a word read is unpacked over the next three edges
  int read_edge = -1;
  int cycle = 0;
  int latency_errors = 0;
  int unpack_slot = 0;

  always @(posedge clk_core) begin
    cycle++;
  end

  int read_edges[$];

  always @(negedge clk_core) begin
    if (rx_valid) begin
      if (rx_word_start) begin
        unpack_slot = 1;
        if (read_edges.size() > 0) begin
          read_edge = read_edges.pop_front();
        end
      end else begin
        unpack_slot++;
      end
      if ((cycle - read_edge) != unpack_slot) begin
        latency_errors++;
      end
    end
    if (dut.read_now) begin
      read_edges.push_back(cycle + 1);
    end
  end

  // Follow the stream through a reset of either side
  bit  case_armed = 1'b0;
  int  case_first = -1;
  int  case_next = -1;
  int  case_breaks = 0;
  int  case_gaps = 0;
  int  case_reset_bytes = 0;
  int  case_errors = 0;
  int  case_bytes = 0;
  int  case_leftover = 0;
  int  case_edge = 0;
  bit  read_dropped = 1'b0;
  bit  write_dropped = 1'b0;

  always @(negedge clk_core) begin
    if (case_armed) begin
      case_edge++;
      if (fifo_error) begin
        case_errors++;
      end
      if (rx_valid && (case_edge <= 3)) begin
        case_leftover++;
      end else if (rx_valid) begin
        case_bytes++;
        if (!rst_n || !rst_n_li) begin
          case_reset_bytes++;
        end
        if ((case_next >= 0) && (rx_byte == 8'(case_next)) && (rx_word_start == ((case_next % 3) == 0))) begin
          case_next = (case_next + 1) % 768;
        end else begin
          if (case_first != -1) begin
            case_breaks++;
          end
          // Byte 3w opens word w, and 171 is the inverse of 3 mod 256
          if (rx_word_start) begin
            case_next = 3 * ((int'(rx_byte) * 171) % 256) + 1;
          end else begin
            case_next = -1;
          end
          if (case_first == -1) begin
            case_first = rx_word_start ? (int'(rx_byte) * 171) % 256 : -2;
          end
        end
      end else if (case_first != -1) begin
        case_gaps++;
      end
    end
  end

  always @(negedge dut.read_ready) begin
    read_dropped = 1'b1;
  end

  always @(negedge dut.write_ready) begin
    write_dropped = 1'b1;
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      $display("  pass: %s", name);
    end else begin
      $display("  FAIL: %s", name);
      errors++;
    end
  endtask

  task automatic watch(input int cycles);
    stream_breaks = 0;
    bytes_seen = 0;
    gaps = 0;
    expected = -1;
    stream_check = 1'b1;
    repeat (cycles) @(posedge clk_core);
    stream_check = 1'b0;
  endtask

  task automatic pulse_slip(input int count);
    repeat (count) begin
      @(negedge clk_core);
      slip = 1'b1;
      @(negedge clk_core);
      slip = 1'b0;
    end
  endtask

  // Reset one or both sides for length ps, starting delay ps after a line
  // clock rising edge, then follow the restart. The first word read must be
  // the first one written once the write side is ready again, with nothing
  // older read and no byte leaving while a reset is held.
  int case_failures = 0;

  task automatic reset_case(input bit line_side, input bit core_side, input int delay, input int length);
    int expected_first;
    int read_wait;
    int write_wait;
    string name;
    string faults;
    name = $sformatf("%s reset of %0d ps at %0d ps after a line clock edge",
                     line_side ? (core_side ? "both sides'" : "line side") : "core side", length, delay);

    // Hold a reset at a chosen point of the line clock
    @(posedge clk_li);
    #(delay);
    case_first = -1;
    case_next = -1;
    case_breaks = 0;
    case_gaps = 0;
    case_reset_bytes = 0;
    case_errors = 0;
    case_bytes = 0;
    case_leftover = 0;
    case_edge = 0;
    read_dropped = 1'b0;
    write_dropped = 1'b0;
    if (line_side) begin
      rst_n_li = 1'b0;
    end
    if (core_side) begin
      rst_n = 1'b0;
    end
    fork
      begin
        #(length);
        rst_n_li = 1'b1;
        rst_n = 1'b1;
      end
      begin
        // Forget reads whose bytes the reset cuts off
        @(posedge clk_core);
        case_armed = 1'b1;
        read_edges.delete();
      end
    join

    // Time both sides' return to ready
    expected_first = -1;
    fork
      begin
        write_wait = 0;
        do begin
          @(negedge clk_li);
          write_wait++;
        end while (!dut.write_ready && (write_wait < 20));
        expected_first = word_count % 256;
      end
      begin
        read_wait = 0;
        do begin
          @(negedge clk_core);
          read_wait++;
        end while (!dut.read_ready && (read_wait < 40));
      end
    join

    // Follow the restarted stream
    repeat (200) @(posedge clk_core);
    case_armed = 1'b0;

    // Name every fault of the case
    faults = "";
    if (!read_dropped || !write_dropped) begin
      faults = {faults, $sformatf(", only one side cleared (core %0d, line %0d)", read_dropped, write_dropped)};
    end
    if ((read_wait > 8) || (write_wait > 8)) begin
      faults = {faults, $sformatf(", ready after %0d core and %0d line cycles", read_wait, write_wait)};
    end
    if (case_leftover != 0) begin
      faults = {faults, $sformatf(", %0d bytes of a word read before the reset left after it", case_leftover)};
    end
    if (case_first != expected_first) begin
      faults = {faults, $sformatf(", first word read after the reset is %0d, first written once ready is %0d",
                                  case_first, expected_first)};
    end
    if ((case_breaks != 0) || (case_gaps != 0) || (case_reset_bytes != 0) || (case_bytes < 150)) begin
      faults = {faults, $sformatf(", %0d breaks, %0d gaps, %0d bytes in reset, %0d bytes", case_breaks, case_gaps,
                                  case_reset_bytes, case_bytes)};
    end
    if (case_errors != 0) begin
      faults = {faults, $sformatf(", fifo_error pulsed %0d times", case_errors)};
    end
    if (faults != "") begin
      $display("  FAIL: %s%s", name, faults);
      case_failures++;
    end
  endtask

  // Sweep the start of a reset over one line clock period, so that its
  // release falls in every core cycle of a write pointer transfer
  task automatic reset_sweep(input bit line_side, input bit core_side, input int length, input string name);
    case_failures = 0;
    for (int step = 0; step < 12; step++) begin
      reset_case(line_side, core_side, 500 + step * CORE_HALF / 2, length);
    end
    check(case_failures == 0, name);
  endtask

  initial begin
    $display("ifl_li_rx: reset");
    #(1);
    rst_n = 1'b0;
    rst_n_li = 1'b0;
    #(50000);
    rst_n_li = 1'b1;
    #(20000);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_core);

    $display("ifl_li_rx: aligned deserializer");
    watch(900);
    check(bytes_seen > 850, "bytes flow at one a cycle");
    check((stream_breaks == 0) && (gaps == 0) && (expected >= 0), "byte stream unbroken, word starts on byte 0");
    check(latency_errors == 0, "bytes leave 1, 2 and 3 edges after the word read");
    check(error_pulses == 0, "no FIFO error");

    $display("ifl_li_rx: deserializer 7 bits off the word phase");
    line_offset = 7;
    repeat (30) @(posedge clk_core);
    watch(300);
    check(stream_breaks > 0 || expected < 0, "misaligned stream is seen as broken");
    pulse_slip(7);
    check(bit_offset == 5'd7, "seven slips give offset 7");
    repeat (10) @(posedge clk_core);
    watch(900);
    check((stream_breaks == 0) && (expected >= 0), "aligned again after the slips");
    check(latency_errors == 0, "no added latency at offset 7");

    $display("ifl_li_rx: offset wraps after 24 slips");
    pulse_slip(24);
    check(bit_offset == 5'd7, "offset back to 7 after 24 slips");
    repeat (10) @(posedge clk_core);
    watch(300);
    check(stream_breaks == 0 && expected >= 0, "stream unbroken after a full turn");

    $display("ifl_li_rx: line clock stops for 8 periods");
    error_pulses = 0;
    line_running = 1'b0;
    #(LINE_HALF * 16);
    line_running = 1'b1;
    repeat (60) @(posedge clk_core);
    check(error_pulses == 1, "underflow pulses fifo_error once");
    watch(600);
    check((stream_breaks == 0) && (gaps == 0) && (expected >= 0), "stream resumes after refill");

    $display("ifl_li_rx: line clock at 1.5 times its rate for 200 core cycles");
    error_pulses = 0;
    line_half = 2 * CORE_HALF;
    repeat (200) @(posedge clk_core);
    line_half = LINE_HALF;
    repeat (60) @(posedge clk_core);
    check(error_pulses >= 1, "overflow pulses fifo_error");
    error_pulses = 0;
    watch(600);
    check((stream_breaks == 0) && (gaps == 0) && (expected >= 0), "stream resumes after the overflow");
    check(error_pulses == 0, "no further error at the nominal rate");

    $display("ifl_li_rx: line reset alone in mid-traffic");
    rst_n_li = 1'b0;
    repeat (30) @(posedge clk_core);
    check(!dut.read_ready, "core side drops ready during a line reset");
    rst_n_li = 1'b1;
    repeat (60) @(posedge clk_core);
    watch(600);
    check((stream_breaks == 0) && (gaps == 0) && (expected >= 0), "stream resumes after the line reset");

    $display("ifl_li_rx: short resets in each cycle of a pointer transfer");
    line_offset = 0;
    pulse_slip(17);
    check(bit_offset == 5'd0, "offset back to 0 for the reset cases");
    repeat (40) @(posedge clk_core);
    reset_sweep(1'b1, 1'b0, 2000, "line reset shorter than a core cycle");
    reset_sweep(1'b1, 1'b0, 19000, "line reset shorter than a line cycle");
    reset_sweep(1'b0, 1'b1, 2000, "core reset shorter than a core cycle");
    reset_sweep(1'b0, 1'b1, 19000, "core reset shorter than a line cycle");
    reset_sweep(1'b1, 1'b1, 2000, "both resets shorter than a core cycle");

    $display("ifl_li_rx: resets of 400 ns alone and together");
    reset_sweep(1'b1, 1'b0, 400000, "line reset of 400 ns");
    reset_sweep(1'b0, 1'b1, 400000, "core reset of 400 ns");
    reset_sweep(1'b1, 1'b1, 400000, "both resets of 400 ns");

    $display("ifl_li_rx: resets of random length at random points");
    case_failures = 0;
    repeat (30) begin
      int side;
      side = 1 + $urandom % 3;
      repeat ($urandom % 40) @(posedge clk_li);
      // Odd start and even length keep every edge of the reset off the clock edges
      reset_case(side[0], side[1], 1 + 2 * ($urandom % 13020), 2 + 2 * ($urandom % 250000));
    end
    check(case_failures == 0, "random resets");

    $display("ifl_li_rx: check of the checker");
    check(latency_errors == 0, "latency unchanged through every case");
    latency_errors = 0;
    @(posedge clk_core);
    read_edge = read_edge - 1;
    @(negedge clk_core);
    @(negedge clk_core);
    if (latency_errors == 0) begin
      $display("  FAIL: a shifted read edge was not caught");
      errors++;
    end else begin
      $display("  pass: a shifted read edge is caught");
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
