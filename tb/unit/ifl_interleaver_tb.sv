// Interleaver and deinterleaver unit testbench

`timescale 1ns / 1ps

module ifl_interleaver_tb;

  localparam int FRAME     = 2040;
  localparam int RESIDENCY = 2043;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       in_valid = 1'b0;
  logic [7:0] in_byte = 8'd0;
  logic       in_sof = 1'b0;
  logic       line_valid;
  logic [7:0] line_byte;
  logic       line_sof;
  logic       out_valid;
  logic [7:0] out_byte;
  logic       out_sof;

  ifl_interleaver #(
    .DEINTERLEAVE(1'b0)
  ) u_interleaver (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_byte  (in_byte),
    .in_sof   (in_sof),
    .out_valid(line_valid),
    .out_byte (line_byte),
    .out_sof  (line_sof)
  );

  ifl_interleaver #(
    .DEINTERLEAVE(1'b1)
  ) u_deinterleaver (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (line_valid),
    .in_byte  (line_byte),
    .in_sof   (line_sof),
    .out_valid(out_valid),
    .out_byte (out_byte),
    .out_sof  (out_sof)
  );

  always #4.34 clk = ~clk;

  typedef logic [7:0] frame_t [FRAME];

  int     errors;
  bit     corrupt;
  int     cycle;
  frame_t frames [$];
  int     in_edges [$];
  int     line_edges [$];
  int     line_frame = -1;
  int     line_index;
  int     out_frame = -1;
  int     out_index;
  int     frames_checked;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Codeword order index of line byte n
  function automatic int codeword_index(input int line);
    return (line % 8) * 255 + line / 8;
  endfunction

  // Check both outputs against the frames sent
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (in_valid & in_sof) in_edges.push_back(cycle);

      if (line_valid & line_sof) begin
        line_frame++;
        line_index = 0;
        line_edges.push_back(cycle);
        if (cycle - 1 - in_edges[line_frame] != RESIDENCY) begin
          fail($sformatf("interleaver residency %0d", cycle - 1 - in_edges[line_frame]));
        end
      end
      if (line_frame >= 0 && line_index < FRAME) begin
        if (!line_valid) fail("gap in the interleaver output");
        else if (line_byte !== frames[line_frame][codeword_index(line_index)]) begin
          fail($sformatf("line byte %0d of frame %0d: %h, expected %h", line_index, line_frame,
                         line_byte, frames[line_frame][codeword_index(line_index)]));
        end
        line_index++;
      end

      if (out_valid & out_sof) begin
        out_frame++;
        out_index = 0;
        if (cycle - 1 - line_edges[out_frame] != RESIDENCY) begin
          fail($sformatf("deinterleaver residency %0d", cycle - 1 - line_edges[out_frame]));
        end
      end
      if (out_frame >= 0 && out_index < FRAME) begin
        if (!out_valid) fail("gap in the deinterleaver output");
        else if (out_byte !== frames[out_frame][out_index]) begin
          fail($sformatf("byte %0d of frame %0d: %h, expected %h", out_index, out_frame,
                         out_byte, frames[out_frame][out_index]));
        end
        out_index++;
        if (out_index == FRAME) frames_checked++;
      end
    end
  end

  task automatic send_frame(input int length);
    frame_t frame;
    foreach (frame[i]) frame[i] = 8'($urandom);
    frames.push_back(frame);
    for (int i = 0; i < length; i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sof   = (i == 0);
      in_byte  = frame[i];
    end
    if (corrupt && frames.size() == 3) frames[2][777] ^= 8'h10;
  endtask

  task automatic idle(input int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_byte  = 8'($urandom);
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic reset_bench();
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_sof   = 1'b0;
    frames.delete();
    in_edges.delete();
    line_edges.delete();
    line_frame = -1;
    out_frame  = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("case six frames back to back");
    repeat (6) send_frame(FRAME);
    idle(2 * RESIDENCY + 50);
    if (out_frame != 5) fail($sformatf("%0d frames out, expected 6", out_frame + 1));

    $display("case frames after a gap");
    repeat (2) send_frame(FRAME);
    idle(2 * RESIDENCY + 50);

    $display("case reset in mid-frame");
    send_frame(FRAME);
    send_frame(700);
    reset_bench();
    idle(37);
    repeat (3) send_frame(FRAME);
    idle(2 * RESIDENCY + 50);
    if (out_frame != 2) fail($sformatf("%0d frames out after reset, expected 3", out_frame + 1));

    if (errors == 0) begin
      $display("checked %0d frames through both orders", frames_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
