// RS encoder unit testbench

`timescale 1ns / 1ps

module ifl_rs_encoder_tb;

  localparam int CODEWORDS = 20;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  logic [7:0] in_byte = 8'd0;
  logic       in_sof = 1'b0;
  logic       in_cw_start = 1'b0;
  logic       in_cw_last = 1'b0;
  logic       out_valid;
  logic [7:0] out_byte;
  logic       out_sof;

  logic [7:0] sent [CODEWORDS][239];
  logic [7:0] received [CODEWORDS][255];
  int         received_count;
  int         errors;
  bit         corrupt;

  ifl_rs_encoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_byte    (in_byte),
    .in_sof     (in_sof),
    .in_cw_start(in_cw_start),
    .in_cw_last (in_cw_last),
    .out_valid  (out_valid),
    .out_byte   (out_byte),
    .out_sof    (out_sof)
  );

  always #4.34 clk = ~clk;

  // Multiply in GF(2^8) with x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result = 8'd0;
    logic [7:0] term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) result ^= term;
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  // Build the generator polynomial, lowest coefficient first
  function automatic void build_generator(output logic [7:0] g [17]);
    logic [7:0] root = 8'd1;
    logic [7:0] next [17];
    foreach (g[i]) g[i] = 8'd0;
    g[0] = 8'd1;
    for (int i = 0; i < 16; i++) begin
      foreach (next[j]) next[j] = 8'd0;
      for (int j = 0; j < 16; j++) begin
        next[j]   ^= gf_mul(g[j], root);
        next[j+1] ^= g[j];
      end
      g = next;
      root = gf_mul(root, 8'd2);
    end
  endfunction

  // Collect the output stream
  always @(posedge clk) begin
    if (out_valid) begin
      if (received_count < CODEWORDS * 255) begin
        received[received_count / 255][received_count % 255] = out_byte;
        if (out_sof != (received_count == 0)) begin
          $display("FAIL out_sof at output byte %0d", received_count);
          errors++;
        end
      end
      received_count++;
    end
  end

  initial begin
    logic [7:0] generator [17];
    logic [7:0] remainder [16];
    logic [7:0] feedback;
    logic [7:0] syndrome;
    logic [7:0] power;

    corrupt = $test$plusargs("corrupt");
    build_generator(generator);
    $write("generator g0..g15:");
    for (int i = 0; i < 16; i++) $write(" %h", generator[i]);
    $write("\n");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Send codewords back to back with 16 free cycles each
    $display("sending %0d codewords", CODEWORDS);
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < 255; d++) begin
        @(negedge clk);
        if (d < 239) begin
          sent[c][d]  = (c == 0) ? ((d == 0) ? 8'd1 : 8'd0) : 8'($urandom);
          in_valid    = 1'b1;
          in_byte     = sent[c][d];
          in_sof      = (c == 0) && (d == 0);
          in_cw_start = (d == 0);
          in_cw_last  = (d == 238);
        end else begin
          in_valid    = 1'b0;
          in_byte     = 8'($urandom);
          in_sof      = 1'b0;
          in_cw_start = 1'b0;
          in_cw_last  = 1'b0;
        end
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (5) @(posedge clk);

    if (received_count != CODEWORDS * 255) begin
      $display("FAIL received %0d bytes, expected %0d", received_count, CODEWORDS * 255);
      errors++;
    end

    // Compare with long division and check every syndrome
    for (int c = 0; c < CODEWORDS; c++) begin
      foreach (remainder[i]) remainder[i] = 8'd0;
      for (int d = 0; d < 239; d++) begin
        feedback = sent[c][d] ^ remainder[15];
        for (int i = 15; i > 0; i--) begin
          remainder[i] = remainder[i-1] ^ gf_mul(feedback, generator[i]);
        end
        remainder[0] = gf_mul(feedback, generator[0]);
      end
      if (corrupt && c == 3) remainder[7] ^= 8'h01;
      for (int d = 0; d < 239; d++) begin
        if (received[c][d] !== sent[c][d]) begin
          $display("FAIL codeword %0d data byte %0d: %h, expected %h", c, d, received[c][d], sent[c][d]);
          errors++;
        end
      end
      for (int p = 0; p < 16; p++) begin
        if (received[c][239+p] !== remainder[15-p]) begin
          $display("FAIL codeword %0d parity byte %0d: %h, expected %h", c, p, received[c][239+p], remainder[15-p]);
          errors++;
        end
      end
      power = 8'd1;
      for (int i = 0; i < 16; i++) begin
        syndrome = 8'd0;
        for (int d = 0; d < 255; d++) begin
          syndrome = gf_mul(syndrome, power) ^ received[c][d];
        end
        if (syndrome != 8'd0) begin
          $display("FAIL codeword %0d syndrome %0d = %h", c, i, syndrome);
          errors++;
        end
        power = gf_mul(power, 8'd2);
      end
    end
    $write("codeword 0 parity:");
    for (int p = 0; p < 16; p++) $write(" %h", received[0][239+p]);
    $write("\n");

    if (errors == 0) begin
      $display("checked %0d codewords", CODEWORDS);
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
