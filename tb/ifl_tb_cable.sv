// Cable and serializer model between line-out and line-in

module ifl_tb_cable (
  input  logic        lo_clk,
  input  logic [11:0] lo_data,
  output logic        li_clk,
  output logic [11:0] li_data
);

  import ifl_tb_reference_pkg::*;

  // Controls; a cut line carries zeros, since li_clk must keep running
  real data_delay_ns = 2.0;
  real clock_skew_ns = 6.51;
  bit  cut = 0;
  int  bit_offset = 0;
  int  extra_words = 0;

  // Error injection: 0 none, 1 up to 8 a codeword, 2 also 9 to 12 in two codewords,
  // 3 three wrong sync bytes and nothing else, 4 one or two wrong sync bytes and nothing else,
  // 5 every bit of the frame inverted
  int  inject_mode = 0;
  int  inject_frames = 0;
  bit  frame_inverted = 0;

  // Injection counts
  longint injected_errors = 0;
  longint injected_uncorrectable = 0;
  longint injected_sync_frames = 0;
  longint injected_sync_misses = 0;
  longint injected_eight = 0;
  longint injected_inverted_frames = 0;
  longint frames_seen = 0;
  int     sync_turn = 0;

  logic [11:0] rise_half;
  logic [23:0] previous_word = '0;
  logic [23:0] output_queue [$];
  logic [7:0]  history [8];
  logic [7:0]  error_mask [FRAME_BYTES];
  bit          aligned = 0;
  int          position = 0;

  initial begin
    li_clk = 1'b0;
    li_data = '0;
    foreach (error_mask[i]) begin
      error_mask[i] = 8'd0;
    end
    foreach (history[i]) begin
      history[i] = 8'd0;
    end
  end

  // Choose distinct positions inside one codeword
  function automatic void pick_positions(int c, int count, bit protect_data, inout int sync_hits);
    int chosen [$];
    int d;
    int tries;
    bit taken;
    tries = 0;
    while (chosen.size() < count && tries < 10000) begin
      tries++;
      d = $urandom_range(0, CODEWORD_BYTES - 1);
      if (protect_data && !(byte_kind(c, d) inside {KIND_PARITY, KIND_FILL})) begin
        continue;
      end
      if (d == 0 && (sync_hits >= 2 || inject_mode == 1)) begin
        continue;
      end
      taken = 0;
      foreach (chosen[i]) begin
        if (chosen[i] == d) begin
          taken = 1;
        end
      end
      if (taken) begin
        continue;
      end
      chosen.push_back(d);
      if (d == 0) begin
        sync_hits++;
      end
      error_mask[d * 8 + c] = 8'($urandom_range(1, 255));
    end
  endfunction

  // Make the error values of codeword c add up to zero
  // Its first syndrome is then zero, so the solver sees a zero discrepancy in its first step and moves its
  // order past zero before the first swap, which random values almost never do.
  function automatic void balance_codeword(int c);
    int chosen [$];
    logic [7:0] sum;
    for (int d = 0; d < CODEWORD_BYTES; d++) begin
      if (error_mask[d * 8 + c] != 8'd0) begin
        chosen.push_back(d * 8 + c);
      end
    end
    if (chosen.size() < 2) begin
      return;
    end
    sum = 8'd0;
    for (int i = 0; i < chosen.size() - 1; i++) begin
      sum ^= error_mask[chosen[i]];
    end
    if (sum == 8'd0) begin
      sum = (error_mask[chosen[0]] == 8'd1) ? 8'd2 : 8'd1;
      error_mask[chosen[0]] ^= sum;
    end
    error_mask[chosen[chosen.size() - 1]] = sum;
  endfunction

  // Plan the errors of the next frame
  function automatic void plan_frame();
    int count;
    int sync_hits;
    int heavy_first;
    int sync_target;
    foreach (error_mask[i]) begin
      error_mask[i] = 8'd0;
    end
    frame_inverted = 0;
    if (inject_mode == 0 || inject_frames <= 0) begin
      return;
    end
    inject_frames--;
    sync_hits = 0;
    heavy_first = $urandom_range(0, 6);

    // Invert all 680 words of the frame. The frame starts at bit 0 of a word, so with no bit offset this
    // inverts every li_data bit from the frame's first word to its last.
    if (inject_mode == 5) begin
      foreach (error_mask[i]) begin
        error_mask[i] = 8'hFF;
      end
      frame_inverted = 1;
      injected_inverted_frames++;
      return;
    end

    // Damage three sync bytes, the next three of the word in turn, so that
    // the frame sync must count every byte towards a miss
    if (inject_mode == 3) begin
      for (int k = 0; k < 3; k++) begin
        error_mask[sync_turn % CODEWORDS] = 8'($urandom_range(1, 255));
        sync_turn++;
      end
      injected_errors += 3;
      injected_sync_misses++;
      return;
    end

    // Damage one sync byte in one frame and two in the next, the next bytes of the word in turn
    if (inject_mode == 4) begin
      for (int k = 0; k <= inject_frames % 2; k++) begin
        error_mask[sync_turn % CODEWORDS] = 8'($urandom_range(1, 255));
        sync_turn++;
        injected_errors++;
      end
      injected_sync_frames++;
      return;
    end

    // Damage one sync byte alone in each frame of mode 1, each byte in turn,
    // so that every byte of the sync word must count as wrong by itself
    sync_target = -1;
    if (inject_mode == 1) begin
      sync_target = sync_turn % CODEWORDS;
      sync_turn++;
    end
    for (int c = 0; c < CODEWORDS; c++) begin
      if (inject_mode == 2 && (c == heavy_first || c == heavy_first + 1)) begin
        count = $urandom_range(9, 12);
        pick_positions(c, count, 1, sync_hits);
        injected_uncorrectable++;
      end else begin
        count = ($urandom_range(0, 2) == 0) ? 8 : $urandom_range(0, 8);
        if (c == sync_target && count == 0) begin
          count = 1;
        end
        // Hit a sync byte on purpose now and then
        if (c == sync_target || (inject_mode == 2 && count > 0 && sync_hits < 2 && $urandom_range(0, 3) == 0)) begin
          error_mask[c] = 8'($urandom_range(1, 255));
          sync_hits++;
          pick_positions(c, count - 1, 0, sync_hits);
        end else begin
          pick_positions(c, count, 0, sync_hits);
        end
        if (inject_mode == 1 && c % 2 == 1) begin
          balance_codeword(c);
        end
        injected_errors += count;
        if (count == 8) begin
          injected_eight++;
        end
      end
    end
    if (sync_hits > 0) begin
      injected_sync_frames++;
    end
  endfunction

  // Track frame position and apply the planned errors to one byte
  function automatic logic [7:0] pass_byte(logic [7:0] value);
    bit match;
    logic [7:0] result;
    for (int i = 0; i < 7; i++) begin
      history[i] = history[i + 1];
    end
    history[7] = value;
    result = value;
    if (aligned) begin
      result = value ^ error_mask[position];
      position++;
      if (position == FRAME_BYTES) begin
        position = 0;
        frames_seen++;
        plan_frame();
      end
      if (position == 8) begin
        match = 1;
        for (int i = 0; i < 8; i++) begin
          if (history[i] != SYNC_WORD[i]) begin
            match = 0;
          end
        end
        if (!match) begin
          aligned = 0;
        end
      end
    end
    return result;
  endfunction

  // Hunt for the sync word at a word boundary
  function automatic void hunt(int lane);
    bit match;
    if (aligned || lane != 1) begin
      return;
    end
    match = 1;
    for (int i = 0; i < 8; i++) begin
      if (history[i] != SYNC_WORD[i]) begin
        match = 0;
      end
    end
    if (match) begin
      aligned = 1;
      position = 8;
      foreach (error_mask[i]) begin
        error_mask[i] = 8'd0;
      end
    end
  endfunction

  // Sample line-out halves just after each edge
  always @(posedge lo_clk) begin
    #1;
    rise_half = lo_data;
  end

  always @(negedge lo_clk) begin
    logic [23:0] word;
    logic [23:0] sent;
    logic [47:0] stream;
    #1;
    word = {lo_data, rise_half};
    for (int lane = 0; lane < 3; lane++) begin
      word[8 * lane +: 8] = pass_byte(word[8 * lane +: 8]);
      hunt(lane);
    end
    stream = {word, previous_word};
    sent = 24'(stream >> bit_offset);
    previous_word = word;
    while (output_queue.size() < extra_words) begin
      output_queue.push_back(24'd0);
    end
    output_queue.push_back(sent);
  end

  // Drive line-in halves after the cable delay
  always @(posedge lo_clk) begin
    #(data_delay_ns);
    if (cut || output_queue.size() == 0) begin
      li_data = '0;
    end else begin
      li_data = output_queue[0][11:0];
    end
  end

  always @(negedge lo_clk) begin
    #(data_delay_ns);
    if (cut || output_queue.size() == 0) begin
      li_data = '0;
    end else begin
      li_data = output_queue[0][23:12];
    end
    while (output_queue.size() > extra_words + 1) begin
      void'(output_queue.pop_front());
    end
  end

  // Return the clock a quarter period after the data, centred in the eye
  always @(lo_clk) begin
    logic level;
    level = lo_clk;
    #(data_delay_ns + clock_skew_ns);
    li_clk = level;
  end

endmodule
