// ADC source model

module ifl_tb_adc_source (
  output logic        adc_clk,
  output logic        adc_frame,
  output logic [11:0] adc_data
);

  import ifl_tb_reference_pkg::*;

  real period_ns = 32.552;
  real data_offset_ns = 0.5;
  bit  window_sweep = 0;
  bit  running = 0;

  logic [23:0] next_index = 24'd1;
  logic [23:0] sample_word = '0;
  logic [23:0] sent_index = '0;
  longint      sent_count = 0;

  // Pick where in the +-2.0 ns window this half changes
  function automatic real pick_offset();
    int choice;
    if (!window_sweep) begin
      return data_offset_ns;
    end
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return -2.0;
    end
    if (choice == 1) begin
      return 2.0;
    end
    return (real'($urandom_range(0, 4000)) - 2000.0) / 1000.0;
  endfunction

  task automatic wait_until(real when_ns);
    if (when_ns > $realtime) begin
      #(when_ns - $realtime);
    end
  endtask

  // Step to the next sample, skipping the one index whose word is zero
  function automatic void advance();
    sample_word = scramble(next_index);
    sent_index = next_index;
    next_index = next_index + 24'd1;
    if (sample_word == 24'd0) begin
      sample_word = scramble(next_index);
      sent_index = next_index;
      next_index = next_index + 24'd1;
    end
    sent_count++;
  endfunction

  initial begin
    real edge_ns;
    real offset_ns;
    adc_clk = 1'b0;
    adc_frame = 1'b0;
    adc_data = '0;
    wait (running);
    edge_ns = $realtime;
    forever begin
      // Launch the I half with the rising edge
      edge_ns = edge_ns + period_ns / 2.0;
      offset_ns = pick_offset();
      advance();
      if (offset_ns < 0.0) begin
        wait_until(edge_ns + offset_ns);
        adc_data = sample_word[11:0];
        adc_frame = 1'b1;
        wait_until(edge_ns);
        adc_clk = 1'b1;
      end else begin
        wait_until(edge_ns);
        adc_clk = 1'b1;
        wait_until(edge_ns + offset_ns);
        adc_data = sample_word[11:0];
        adc_frame = 1'b1;
      end

      // Launch the Q half with the falling edge
      edge_ns = edge_ns + period_ns / 2.0;
      offset_ns = pick_offset();
      if (offset_ns < 0.0) begin
        wait_until(edge_ns + offset_ns);
        adc_data = sample_word[23:12];
        adc_frame = 1'b0;
        wait_until(edge_ns);
        adc_clk = 1'b0;
      end else begin
        wait_until(edge_ns);
        adc_clk = 1'b0;
        wait_until(edge_ns + offset_ns);
        adc_data = sample_word[23:12];
        adc_frame = 1'b0;
      end
    end
  end

endmodule
