// Reed-Solomon decoder partition unit testbench

`timescale 1ns / 1ps

module ifl_rsdec_tb;

  parameter int PE_COUNT = 25;

  localparam int FOLD = (25 + PE_COUNT - 1) / PE_COUNT;
  localparam int EXPECTED_LATENCY = 517 + 16 * FOLD;
  localparam int CODEWORDS_PER_FRAME = 8;
  localparam int DATA_BYTES = 239;
  localparam int CODEWORD_BYTES = 255;

  // Model case records, as written by rsdec_cases.py
  localparam int CASE_RECORD = 512;
  localparam int CASE_EXPECTED = 256;
  localparam int CASE_STATUS = 496;
  localparam int MAX_CASES = 1024;
  localparam int KIND_COUNT = 7;
  localparam logic [7:0] CASE_MARKER = 8'hA5;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.34 clk = ~clk;

  logic       enable;
  logic       in_valid;
  logic [7:0] in_byte;
  logic       in_sof;
  logic       in_cw_start;
  logic       out_valid;
  logic [7:0] out_byte;
  logic       out_sof;
  logic       out_cw_start;
  logic       cw_done;
  logic [3:0] cw_error_count;
  logic       cw_uncorrectable;
  logic [3:0] scan_out;

  ifl_rsdec #(
    .PE_COUNT(PE_COUNT)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .in_valid        (in_valid),
    .in_byte         (in_byte),
    .in_sof          (in_sof),
    .in_cw_start     (in_cw_start),
    .out_valid       (out_valid),
    .out_byte        (out_byte),
    .out_sof         (out_sof),
    .out_cw_start    (out_cw_start),
    .cw_done         (cw_done),
    .cw_error_count  (cw_error_count),
    .cw_uncorrectable(cw_uncorrectable),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // Field tables for the reference encoder
  int unsigned field_exp [510];
  int unsigned field_log [256];
  int unsigned generator [17];

  function automatic int unsigned field_mul(int unsigned a, int unsigned b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return field_exp[field_log[a] + field_log[b]];
  endfunction

  task automatic build_tables();
    int unsigned value;
    int unsigned next [17];
    value = 1;
    for (int i = 0; i < 255; i++) begin
      field_exp[i] = value;
      field_exp[i + 255] = value;
      field_log[value] = i;
      value = value << 1;
      if (value >= 256) begin
        value = value ^ 'h11D;
      end
    end
    generator = '{default: 0};
    generator[0] = 1;
    for (int root = 0; root < 16; root++) begin
      next = '{default: 0};
      for (int k = 0; k <= root; k++) begin
        next[k] = next[k] ^ field_mul(generator[k], field_exp[root]);
        next[k + 1] = next[k + 1] ^ generator[k];
      end
      generator = next;
    end
  endtask

  // Encode: byte 0 is the coefficient of x^254, parity follows from x^15 down
  task automatic encode(ref logic [7:0] codeword [CODEWORD_BYTES]);
    int unsigned parity [16];
    int unsigned feedback;
    parity = '{default: 0};
    for (int j = 0; j < DATA_BYTES; j++) begin
      feedback = 32'(codeword[j]) ^ parity[15];
      for (int k = 15; k > 0; k--) begin
        parity[k] = parity[k - 1] ^ field_mul(feedback, generator[k]);
      end
      parity[0] = field_mul(feedback, generator[0]);
    end
    for (int k = 0; k < 16; k++) begin
      codeword[DATA_BYTES + k] = 8'(parity[15 - k]);
    end
  endtask

  // Random numbers, xorshift so that every simulator draws the same sequence
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Expected codewords in arrival order
  typedef struct {
    logic [7:0] data [DATA_BYTES];
    int         error_count;
    logic       uncorrectable;
    logic       sof;
    int         arrival;
    int         case_number;
  } expected_t;

  expected_t expected_queue [$];

  int     cycle = 0;
  int     failures = 0;
  int     codewords_checked = 0;
  int     bytes_checked = 0;
  int     flagged_checked = 0;
  int     corrected_total = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count the gated clock edges
  int kes_edges = 0;
  int chien_edges = 0;

  always @(posedge dut.kes_clk) begin
    if (rst_n) begin
      kes_edges++;
    end
  end

  always @(posedge dut.chien_clk) begin
    if (rst_n) begin
      chien_edges++;
    end
  end

  task automatic report_failure(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive one codeword, with errors injected, one byte a cycle
  int sent = 0;

  task automatic send_codeword(input logic first_of_frame, input int error_total, input int length);
    logic [7:0] codeword [CODEWORD_BYTES];
    logic [7:0] received [CODEWORD_BYTES];
    logic       hit [CODEWORD_BYTES];
    expected_t  entry;
    int         placed;
    int         position;

    for (int j = 0; j < DATA_BYTES; j++) begin
      codeword[j] = 8'(next_random());
    end
    encode(codeword);
    received = codeword;
    hit = '{default: 1'b0};
    placed = 0;
    while (placed < error_total) begin
      position = int'(next_random() % CODEWORD_BYTES);
      if (!hit[position]) begin
        hit[position] = 1'b1;
        received[position] = codeword[position] ^ 8'(1 + next_random() % 255);
        placed++;
      end
    end

    for (int j = 0; j < DATA_BYTES; j++) begin
      entry.data[j] = (error_total <= 8) ? codeword[j] : received[j];
    end
    entry.error_count = (error_total <= 8) ? error_total : 0;
    entry.uncorrectable = (error_total > 8);
    entry.sof = first_of_frame;
    entry.case_number = -1;

    // Only a whole codeword sent while enabled comes out
    for (int j = 0; j < length; j++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_byte = received[j];
      in_sof = first_of_frame & (j == 0);
      in_cw_start = (j == 0);
      if (j == 0 && length == CODEWORD_BYTES && enable) begin
        entry.arrival = cycle;
        expected_queue.push_back(entry);
        sent++;
      end
    end
  endtask

  task automatic send_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_cw_start = 1'b0;
      in_byte = 8'(next_random());
    end
  endtask

  // Send a frame, with an uncorrectable codeword in one slot or none
  task automatic send_frame(input int uncorrectable_slot);
    int error_total;
    for (int c = 0; c < CODEWORDS_PER_FRAME; c++) begin
      if (c == uncorrectable_slot) begin
        error_total = 9 + int'(next_random() % 4);
      end else begin
        error_total = int'(next_random() % 9);
      end
      send_codeword(c == 0, error_total, CODEWORD_BYTES);
    end
  endtask

  task automatic send_frames(input int count);
    for (int f = 0; f < count; f++) begin
      send_frame((f % 2 == 0) ? int'(next_random() % 8) : -1);
    end
    $display("ifl_rsdec_tb: %0d codewords sent, %0d checked, %0d failures", sent, codewords_checked, failures);
  endtask

  // Model cases: received word, expected data bytes and status of each
  logic [7:0] case_memory [CASE_RECORD * MAX_CASES];
  int         case_total = 0;

  string kind_names [KIND_COUNT] = '{"correctable", "inverted", "lone syndrome", "syndrome vector", "lane inverted",
                                     "random errors", "errors and lone syndrome"};
  string parameter_formats [KIND_COUNT] = '{"errors %0d", "variant %0d", "S_%0d", "%0d syndromes", "li_data[%0d]",
                                            "errors %0d", "errors %0d"};
  int    kind_words [KIND_COUNT];
  int    kind_failed [KIND_COUNT];
  int    parameter_failed [KIND_COUNT][17];

  function automatic int case_kind(int number);
    return int'(case_memory[number * CASE_RECORD + CASE_STATUS + 3]);
  endfunction

  function automatic int case_parameter(int number);
    return int'(case_memory[number * CASE_RECORD + CASE_STATUS + 4]);
  endfunction

  function automatic string codeword_name(expected_t entry);
    if (entry.case_number < 0) begin
      return "random codeword";
    end
    return $sformatf("case %0d (%s, %s)", entry.case_number, kind_names[case_kind(entry.case_number)],
                     $sformatf(parameter_formats[case_kind(entry.case_number)], case_parameter(entry.case_number)));
  endfunction

  // Load the case file and count its records
  task automatic load_cases(input string path);
    int kind;
    for (int i = 0; i < CASE_RECORD * MAX_CASES; i++) begin
      case_memory[i] = 8'h00;
    end
    $readmemh(path, case_memory);
    while (case_total < MAX_CASES && case_memory[case_total * CASE_RECORD + CASE_STATUS] === CASE_MARKER) begin
      kind = case_kind(case_total);
      if (kind >= KIND_COUNT || case_parameter(case_total) > 16) begin
        report_failure($sformatf("case %0d has kind %0d, parameter %0d", case_total, kind, case_parameter(case_total)));
      end
      case_total++;
    end
    $display("ifl_rsdec_tb: %0d model cases loaded from %s", case_total, path);
    if (case_total == 0) begin
      report_failure("no model case in the case file");
    end
  endtask

  // Drive one case word, one byte a cycle
  task automatic send_case(input int number);
    expected_t  entry;
    int         base;
    logic [7:0] flags;

    base = number * CASE_RECORD;
    for (int j = 0; j < DATA_BYTES; j++) begin
      entry.data[j] = case_memory[base + CASE_EXPECTED + j];
    end
    flags = case_memory[base + CASE_STATUS + 1];
    entry.uncorrectable = flags[0];
    entry.sof = flags[1];
    entry.error_count = int'(case_memory[base + CASE_STATUS + 2]);
    entry.case_number = number;

    for (int j = 0; j < CODEWORD_BYTES; j++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_byte = case_memory[base + j];
      in_sof = entry.sof & (j == 0);
      in_cw_start = (j == 0);
      if (j == 0) begin
        entry.arrival = cycle;
        expected_queue.push_back(entry);
        sent++;
      end
    end
  endtask

  // Send every case in order, back to back or with idle gaps between words
  task automatic send_cases(input logic gaps);
    for (int number = 0; number < case_total; number++) begin
      if (gaps) begin
        if (next_random() % 8 == 0) begin
          send_idle(EXPECTED_LATENCY + int'(next_random() % 300));
        end else begin
          send_idle(int'(next_random() % 40));
        end
      end
      send_case(number);
      if ((number + 1) % 128 == 0 || number + 1 == case_total) begin
        $display("ifl_rsdec_tb: case %0d of %0d sent, %0d codewords checked, %0d failures", number + 1, case_total,
                 codewords_checked, failures);
      end
    end
  endtask

  // Show the case results by kind, and the parameters of those that failed
  task automatic report_cases();
    string text;
    for (int kind = 0; kind < KIND_COUNT; kind++) begin
      if (kind_words[kind] == 0) begin
        continue;
      end
      text = "";
      for (int parameter_value = 0; parameter_value <= 16; parameter_value++) begin
        if (parameter_failed[kind][parameter_value] != 0) begin
          text = {text, " ", $sformatf(parameter_formats[kind], parameter_value),
                  $sformatf(" x%0d", parameter_failed[kind][parameter_value])};
        end
      end
      $display("ifl_rsdec_tb: %s: %0d words, %0d failed%s", kind_names[kind], kind_words[kind], kind_failed[kind],
               (text == "") ? "" : {", at", text});
    end
  endtask

  // Check every output byte against the queue head at its fixed latency
  expected_t current;
  logic      current_open = 1'b0;
  int        current_index = 0;
  int        current_failures = 0;
  int        wrong_bytes = 0;
  string     first_wrong = "";

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_queue.delete();
      current_open <= 1'b0;
    end else begin
      if (out_cw_start) begin
        if (current_open) begin
          report_failure("codeword started before the last one ended");
        end
        if (expected_queue.size() == 0) begin
          report_failure("output codeword with nothing sent");
        end else begin
          current = expected_queue.pop_front();
          current_open <= 1'b1;
          current_index = 0;
          current_failures = failures;
          wrong_bytes = 0;
          if (cycle - current.arrival - 1 != EXPECTED_LATENCY) begin
            report_failure($sformatf("codeword latency %0d, expected %0d", cycle - current.arrival - 1, EXPECTED_LATENCY));
          end
          if (out_sof !== current.sof) begin
            report_failure($sformatf("out_sof %b, expected %b", out_sof, current.sof));
          end
        end
      end else if (out_sof) begin
        report_failure("out_sof without out_cw_start");
      end

      if (out_valid) begin
        if (!(current_open || out_cw_start)) begin
          report_failure("out_valid outside a codeword");
        end else begin
          if (current_index >= DATA_BYTES) begin
            report_failure("more than 239 data bytes");
          end else if (cycle - current.arrival - 1 != EXPECTED_LATENCY + current_index) begin
            report_failure($sformatf("byte %0d latency %0d", current_index, cycle - current.arrival - 1 - current_index));
          end else if (out_byte !== current.data[current_index]) begin
            if (wrong_bytes == 0) begin
              first_wrong = $sformatf("byte %0d is %02h, expected %02h", current_index, out_byte, current.data[current_index]);
            end
            wrong_bytes++;
          end
          bytes_checked++;
          current_index++;
        end
      end

      if (cw_done) begin
        if (!current_open) begin
          report_failure("cw_done outside a codeword");
        end
        if (current_index != DATA_BYTES) begin
          report_failure($sformatf("cw_done after %0d bytes", current_index));
        end
        if (cw_uncorrectable !== current.uncorrectable || cw_error_count !== 4'(current.error_count)) begin
          report_failure($sformatf("%s: cw_uncorrectable %b and cw_error_count %0d, expected %b and %0d",
                                   codeword_name(current), cw_uncorrectable, cw_error_count, current.uncorrectable,
                                   current.error_count));
        end
        if (wrong_bytes != 0) begin
          report_failure($sformatf("%s: %0d data bytes wrong, first %s", codeword_name(current), wrong_bytes, first_wrong));
        end
        if (current.case_number >= 0) begin
          kind_words[case_kind(current.case_number)]++;
          if (failures != current_failures) begin
            kind_failed[case_kind(current.case_number)]++;
            parameter_failed[case_kind(current.case_number)][case_parameter(current.case_number)]++;
          end
        end
        if (current.uncorrectable) begin
          flagged_checked++;
        end
        corrected_total += current.error_count;
        codewords_checked++;
        current_open <= 1'b0;
      end
    end
  end

  // Wait for the decoder to drain, then check that every codeword came out and the gated clocks stopped
  task automatic drain_and_check(input logic count_solver_edges);
    int kes_before;
    int chien_before;
    send_idle(EXPECTED_LATENCY + 300);
    kes_before = kes_edges;
    chien_before = chien_edges;
    send_idle(100);
    if (codewords_checked != sent) begin
      report_failure($sformatf("%0d codewords sent, %0d checked", sent, codewords_checked));
    end
    if (expected_queue.size() != 0 || current_open) begin
      report_failure("codewords still outstanding");
    end
    if (kes_edges != kes_before || chien_edges != chien_before) begin
      report_failure("gated clocks still running while idle");
    end
    if (count_solver_edges && kes_edges != sent * (16 * FOLD + 2)) begin
      report_failure($sformatf("%0d solver clock edges, expected %0d", kes_edges, sent * (16 * FOLD + 2)));
    end
    $display("ifl_rsdec_tb: drained, %0d solver and %0d Chien clock edges in %0d cycles", kes_edges, chien_edges, cycle);
  endtask

  // Stimulus
  int    frames;
  int    seed;
  string case_file;

  initial begin
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545F491 ^ seed;
    build_tables();
    if ($value$plusargs("cases=%s", case_file)) begin
      load_cases(case_file);
    end else begin
      $display("ifl_rsdec_tb: no +cases file, the model cases are left out");
    end
    $display("ifl_rsdec_tb: PE_COUNT %0d, expected latency %0d, %0d frames, seed %0d", PE_COUNT, EXPECTED_LATENCY, frames, seed);

    enable = 1'b1;
    in_valid = 1'b0;
    in_byte = '0;
    in_sof = 1'b0;
    in_cw_start = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    send_idle(3);

    // Send frames back to back
    $display("ifl_rsdec_tb: frames back to back");
    send_frames(frames / 2);

    // Pause, then cut a codeword short and follow it at once with whole frames
    $display("ifl_rsdec_tb: idle gap and a codeword cut short");
    send_idle(300 + int'(next_random() % 7));
    send_codeword(1'b0, 3, 120);
    send_frames(frames / 2);
    drain_and_check(1'b1);

    // Send the model cases back to back, then with idle gaps
    if (case_total != 0) begin
      $display("ifl_rsdec_tb: model cases back to back");
      send_cases(1'b0);
      $display("ifl_rsdec_tb: model cases with idle gaps");
      send_cases(1'b1);
      drain_and_check(1'b0);
      report_cases();
    end

    // Send a frame while disabled, then one enabled
    $display("ifl_rsdec_tb: a frame while disabled");
    @(negedge clk);
    enable = 1'b0;
    send_frame(-1);
    @(negedge clk);
    enable = 1'b1;
    send_frames(1);
    drain_and_check(1'b0);

    // Reset in mid-frame, then carry on
    $display("ifl_rsdec_tb: reset in mid-frame");
    send_frames(1);
    send_codeword(1'b1, 4, CODEWORD_BYTES);
    send_codeword(1'b0, 2, 77);
    rst_n = 1'b0;
    sent = codewords_checked;
    send_idle(4);
    rst_n = 1'b1;
    send_frames(2);
    drain_and_check(1'b0);

    if (scan_out !== 4'b0000) begin
      report_failure("scan_out not tied low");
    end

    $display("ifl_rsdec_tb: %0d codewords, %0d bytes checked, %0d errors corrected, %0d flagged uncorrectable",
             codewords_checked, bytes_checked, corrected_total, flagged_checked);
    $display("ifl_rsdec_tb: latency %0d cycles for every byte", EXPECTED_LATENCY);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
