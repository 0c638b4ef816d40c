// Downlink destuffer

module ifl_destuffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable = 1'b0,
  input  logic         in_valid,
  input  logic [7:0]   in_byte,
  input  logic         in_sof,
  input  logic         in_cw_start,
  input  logic         locked,
  input  logic         fifo_ready,
  output logic         wr_en,
  output logic [23:0]  wr_data,
  output logic [127:0] telemetry,
  output logic [9:0]   samples_in_frame,
  output logic         frame_tick,
  output logic         justification_error
);

  localparam logic [7:0] FIRST_SAMPLE = 8'd35;
  localparam logic [7:0] FIRST_SAMPLE_LAST_CW = 8'd32;
  localparam logic [7:0] LAST_DATA = 8'd238;
  localparam logic [2:0] LAST_CW = 3'd7;
  localparam logic [7:0] CODE_543 = 8'h00;
  localparam logic [7:0] CODE_544 = 8'h0F;
  localparam logic [7:0] CODE_545 = 8'hF0;
  localparam logic [9:0] SAMPLES_NOMINAL = 10'd544;

  // Input position
  logic         tracking;
  logic [2:0]   codeword_next;
  logic [7:0]   index_next;
  logic [7:0]   first_sample_next;
  logic [1:0]   phase_next;
  logic [9:0]   slot_next;

  // Destuffer byte register
  logic         byte_valid;
  logic [7:0]   byte_value;
  logic [2:0]   codeword;
  logic [7:0]   index;
  logic [1:0]   phase;
  logic [9:0]   slot;
  logic         is_sample;

  // Frame fields
  logic [7:0]   copy0;
  logic [7:0]   copy1;
  logic [7:0]   voted;
  logic [3:0]   distance_543;
  logic [3:0]   distance_544;
  logic [3:0]   distance_545;
  logic [9:0]   vote_samples;
  logic         vote_failed;
  logic [9:0]   samples_current;
  logic [127:0] telemetry_frame;
  logic [3:0]   telemetry_lane;
  logic         frame_end;

  // Sample assembly
  logic [23:0]  assembly;

  // Gated clocks of the frame fields
  logic         justification_load;
  logic         telemetry_load;
  logic         justification_clock;
  logic         telemetry_clock;
  logic         publish_clock;

  // Follow frames that start while locked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (!locked) begin
      tracking <= 1'b0;
    end else if (in_valid && in_sof) begin
      tracking <= 1'b1;
    end
  end

  // Work out the position of the arriving byte
  always_comb begin
    codeword_next = codeword;
    index_next = index + 8'd1;
    if (in_sof) begin
      codeword_next = '0;
      index_next = '0;
    end else if (in_cw_start) begin
      codeword_next = codeword + 3'd1;
      index_next = '0;
    end
    first_sample_next = (codeword_next == LAST_CW) ? FIRST_SAMPLE_LAST_CW : FIRST_SAMPLE;
    phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    if (index_next == first_sample_next) begin
      phase_next = 2'd0;
    end
    slot_next = slot;
    if (in_sof) begin
      slot_next = '0;
    end else if (is_sample && (phase == 2'd2)) begin
      slot_next = slot + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_value <= '0;
      codeword <= '0;
      index <= '0;
      phase <= '0;
      slot <= '0;
    end else begin
      byte_valid <= in_valid && locked && (tracking || in_sof);
      if (in_valid) begin
        byte_value <= in_byte;
        codeword <= codeword_next;
        index <= index_next;
        phase <= phase_next;
        slot <= slot_next;
      end
    end
  end

  // Classify the registered byte
  assign is_sample = (codeword == LAST_CW) ? (index >= FIRST_SAMPLE_LAST_CW) : (index >= FIRST_SAMPLE);
  assign frame_end = byte_valid && (codeword == LAST_CW) && (index == LAST_DATA);

  // Vote the three justification copies bitwise
  assign voted = (copy0 & copy1) | (copy0 & byte_value) | (copy1 & byte_value);
  assign distance_543 = 4'($countones(voted ^ CODE_543));
  assign distance_544 = 4'($countones(voted ^ CODE_544));
  assign distance_545 = 4'($countones(voted ^ CODE_545));

  // Take the nearest code, keep 544 on a tie or beyond two bits
  always_comb begin
    vote_samples = SAMPLES_NOMINAL;
    vote_failed = 1'b1;
    if ((distance_543 < distance_544) && (distance_543 < distance_545) && (distance_543 <= 4'd2)) begin
      vote_samples = 10'd543;
      vote_failed = 1'b0;
    end else if ((distance_545 < distance_543) && (distance_545 < distance_544) && (distance_545 <= 4'd2)) begin
      vote_samples = 10'd545;
      vote_failed = 1'b0;
    end else if ((distance_544 < distance_543) && (distance_544 < distance_545) && (distance_544 <= 4'd2)) begin
      vote_failed = 1'b0;
    end
  end

  // Clock the copies and the vote only at the three justification bytes
  // Each gate of this unit also opens while the reset is asserted, because a simulation that starts in reset has no
  // reset edge and would load the reset values only at a clock edge.
  assign justification_load = byte_valid && (index == 8'd1) && (codeword <= 3'd2);

  ifl_clock_gate u_justification_gate (
    .clk        (clk),
    .enable     (justification_load | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (justification_clock)
  );

  always_ff @(posedge justification_clock or negedge rst_n) begin
    if (!rst_n) begin
      copy0 <= '0;
      copy1 <= '0;
      samples_current <= SAMPLES_NOMINAL;
    end else begin
      if (codeword == 3'd0) begin
        copy0 <= byte_value;
      end
      if (codeword == 3'd1) begin
        copy1 <= byte_value;
      end
      if (codeword == 3'd2) begin
        samples_current <= vote_samples;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      justification_error <= 1'b0;
    end else begin
      justification_error <= byte_valid && (index == 8'd1) && (codeword == 3'd2) && vote_failed;
    end
  end

  // Collect telemetry bytes 2c and 2c+1 from codeword c
  // Each byte lane is written by its own constant part-select, as in the interleaver's packing.
  assign telemetry_lane = {codeword, index[0]};
  assign telemetry_load = byte_valid && ((index == 8'd2) || (index == 8'd3));

  ifl_clock_gate u_telemetry_gate (
    .clk        (clk),
    .enable     (telemetry_load | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (telemetry_clock)
  );

  always_ff @(posedge telemetry_clock or negedge rst_n) begin
    if (!rst_n) begin
      telemetry_frame <= '0;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        if (telemetry_lane == 4'(lane)) begin
          telemetry_frame[lane * 8 +: 8] <= byte_value;
        end
      end
    end
  end

  // Publish the frame's fields at its last data byte
  ifl_clock_gate u_publish_gate (
    .clk        (clk),
    .enable     (frame_end | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (publish_clock)
  );

  always_ff @(posedge publish_clock or negedge rst_n) begin
    if (!rst_n) begin
      telemetry <= '0;
      samples_in_frame <= SAMPLES_NOMINAL;
    end else begin
      telemetry <= telemetry_frame;
      samples_in_frame <= samples_current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tick <= 1'b0;
    end else begin
      frame_tick <= frame_end;
    end
  end

  // Assemble three bytes into a sample and request its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      wr_en <= 1'b0;
    end else begin
      wr_en <= byte_valid && is_sample && (phase == 2'd2) && (slot < samples_current) && locked && fifo_ready;
      if (byte_valid && is_sample) begin
        assembly <= {byte_value, assembly[23:8]};
      end
    end
  end

  assign wr_data = assembly;

endmodule
