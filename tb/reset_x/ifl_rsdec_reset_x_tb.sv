// Decoder partition four-state reset testbench

`timescale 1ns / 1ps

module ifl_rsdec_reset_x_tb;

  localparam time CLOCK_HALF = 4.340ns;
  localparam time RESET_START = 60ns;
  localparam time RESET_LENGTH = 400ns;
  localparam time RESET_ACTED = 200ns;
  localparam time RUN_AFTER_RESET = 8us;
  localparam int REPORT_LIMIT = 10;

  localparam int CODEWORD_BYTES = 255;
  localparam int CODEWORDS_PER_FRAME = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;

  always #(CLOCK_HALF) clk = ~clk;

  // Inputs, all known from the start
  logic       enable = 1'b1;
  logic       in_valid = 1'b0;
  logic [7:0] in_byte = 8'h00;
  logic       in_sof = 1'b0;
  logic       in_cw_start = 1'b0;

  wire       out_valid;
  wire [7:0] out_byte;
  wire       out_sof;
  wire       out_cw_start;
  wire       cw_done;
  wire [3:0] cw_error_count;
  wire       cw_uncorrectable;
  wire [3:0] scan_out;

  ifl_rsdec dut (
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

  // Stream codewords back to back, eight a frame, with random bytes
  int byte_index = 0;
  int codeword_index = 0;

  always @(posedge clk) begin
    in_valid    <= 1'b1;
    in_byte     <= 8'($urandom);
    in_cw_start <= (byte_index == 0);
    in_sof      <= (byte_index == 0) && (codeword_index == 0);
    if (byte_index == CODEWORD_BYTES - 1) begin
      byte_index <= 0;
      codeword_index <= (codeword_index + 1) % CODEWORDS_PER_FRAME;
    end else begin
      byte_index <= byte_index + 1;
    end
  end

  // Sample 1 ps off the 5 ps grid of the clock edges, so every value has settled
  int samples = 0;
  int unknown = 0;
  int valid_bytes = 0;

  task automatic report_unknown(input string name, input logic [7:0] value);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $display("reset x: %s = %b at %0t", name, value, $time);
    end
  endtask

  initial begin
    #1ps;
    forever begin
      #1ns;
      if (checking) begin
        samples++;
        if ($isunknown(out_valid)) report_unknown("out_valid", 8'(out_valid));
        if ($isunknown(out_sof)) report_unknown("out_sof", 8'(out_sof));
        if ($isunknown(out_cw_start)) report_unknown("out_cw_start", 8'(out_cw_start));
        if ($isunknown(cw_done)) report_unknown("cw_done", 8'(cw_done));
        if ($isunknown(cw_error_count)) report_unknown("cw_error_count", 8'(cw_error_count));
        if ($isunknown(cw_uncorrectable)) report_unknown("cw_uncorrectable", 8'(cw_uncorrectable));
        if ($isunknown(scan_out)) report_unknown("scan_out", 8'(scan_out));

        // The codeword buffer is read before its first write for one buffer delay after reset, so the
        // byte is judged only where out_valid marks it.
        if (out_valid === 1'b1) begin
          valid_bytes++;
          if ($isunknown(out_byte)) report_unknown("out_byte", out_byte);
        end
      end
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_START);
    $display("reset x: rst_n low at %0t for %0t", $time, RESET_LENGTH);
    rst_n = 1'b0;
    #(RESET_ACTED);
    checking = 1'b1;
    $display("reset x: checking outputs from %0t", $time);
    #(RESET_LENGTH - RESET_ACTED);
    rst_n = 1'b1;
    $display("reset x: rst_n released at %0t", $time);
    #(RUN_AFTER_RESET);

    $display("reset x: %0d samples, %0d with out_valid, %0d unknown values", samples, valid_bytes, unknown);
    if (unknown != 0 || samples == 0 || valid_bytes == 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
