// Uplink framer

module ifl_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable = 1'b0,
  input  logic         enable,
  input  logic         frame_phase_ok,

  output logic         fifo_start,
  output logic         fifo_rd_en,
  input  logic [23:0]  fifo_rd_data,
  input  logic         fifo_rd_valid,
  input  logic         fifo_ready,
  input  logic [8:0]   fifo_fill,

  input  logic [127:0] telemetry,

  output logic         fr_valid,
  output logic [7:0]   fr_byte,
  output logic         fr_sof,
  output logic         fr_cw_start,
  output logic         fr_cw_last,
  output logic [9:0]   samples_in_frame,
  output logic         frame_tick
);

  localparam logic [63:0] SYNC_WORD = 64'hE3_48_D7_3A_91_6E_2C_B5;

  localparam logic [7:0] JUSTIFY_543 = 8'h00;
  localparam logic [7:0] JUSTIFY_544 = 8'h0F;
  localparam logic [7:0] JUSTIFY_545 = 8'hF0;

  localparam logic [7:0] LAST_DATA_INDEX = 8'd238;
  localparam logic [7:0] LAST_INDEX      = 8'd254;

  // Start the ADC side 493 cycles before a frame start. That is 127 samples
  // at 30.72 MS/s plus the start and pointer synchronizers, so the first
  // frame that reads starts at half fill.
  localparam logic [2:0] START_CODEWORD = 3'd6;
  localparam logic [7:0] START_INDEX    = 8'd17;

  // Position of the byte that the next edge loads
  logic [2:0] codeword;
  logic [7:0] index;
  logic [1:0] index_mod3;
  logic       running;

  logic       advance;
  logic       frame_start;
  logic       last_codeword;
  logic       data_position;
  logic       sample_position;
  logic       read_position;
  logic       optional_slot_used;
  logic       read_next;

  logic       frame_live;
  logic       start_position;
  logic [7:0] next_byte;
  logic [7:0] sample_byte;
  logic [7:0] telemetry_byte;
  logic [7:0] justification_byte;
  logic [15:0] sample_upper;
  logic       sample_clock;

  // Decode the position
  assign last_codeword   = (codeword == 3'd7);
  assign data_position   = (index <= LAST_DATA_INDEX);
  assign sample_position = data_position & (index >= (last_codeword ? 8'd32 : 8'd35));
  assign advance         = running | frame_phase_ok;
  assign frame_start     = advance & (codeword == 3'd0) & (index == 8'd0);

  // Step through the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      codeword   <= 3'd0;
      index      <= 8'd0;
      index_mod3 <= 2'd0;
    end else if (advance) begin
      running <= 1'b1;
      if (index == LAST_INDEX) begin
        codeword   <= codeword + 3'd1;
        index      <= 8'd0;
        index_mod3 <= 2'd0;
      end else begin
        index      <= index + 8'd1;
        index_mod3 <= (index_mod3 == 2'd2) ? 2'd0 : index_mod3 + 2'd1;
      end
    end
  end

  // Start the ADC side ahead of the first frame that reads
  assign start_position = (codeword == START_CODEWORD) & (index == START_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_start <= 1'b0;
    end else if (!(enable & fifo_ready)) begin
      fifo_start <= 1'b0;
    end else if (running & start_position) begin
      fifo_start <= 1'b1;
    end
  end

  // Choose the frame's sample count from the fill. A frame reads only if
  // the ADC side was started ahead of it. Its reads stop once the FIFO
  // leaves ready, so that a FIFO reset within a frame leaves the rest of
  // that frame zero and the fill builds up again from the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live       <= 1'b0;
      samples_in_frame <= 10'd544;
    end else if (frame_start) begin
      frame_live <= enable & fifo_ready & fifo_start;
      if (!(enable & fifo_ready & fifo_start)) begin
        samples_in_frame <= 10'd544;
      end else if (fifo_fill >= 9'd160) begin
        samples_in_frame <= 10'd545;
      end else if (fifo_fill < 9'd96) begin
        samples_in_frame <= 10'd543;
      end else begin
        samples_in_frame <= 10'd544;
      end
    end else if (!(enable & fifo_ready)) begin
      frame_live <= 1'b0;
    end
  end

  // Request a sample three positions ahead of its first byte. The request
  // register adds one cycle and the FIFO read data arrives two edges later.
  assign read_position = (index_mod3 == 2'd2)
                       & (index >= (last_codeword ? 8'd29 : 8'd32))
                       & (index <= 8'd233);

  always_comb begin
    optional_slot_used = 1'b1;
    if (last_codeword & (index == 8'd230)) begin
      optional_slot_used = (samples_in_frame != 10'd543);
    end
    if (last_codeword & (index == 8'd233)) begin
      optional_slot_used = (samples_in_frame == 10'd545);
    end
  end

  assign read_next = running & read_position & optional_slot_used & frame_live & enable & fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd_en <= 1'b0;
    end else begin
      fifo_rd_en <= read_next;
    end
  end

  // Select the overhead bytes
  always_comb begin
    case (samples_in_frame)
      10'd543: justification_byte = JUSTIFY_543;
      10'd545: justification_byte = JUSTIFY_545;
      default: justification_byte = JUSTIFY_544;
    endcase
  end

  assign telemetry_byte = telemetry[{codeword, index[0], 3'd0} +: 8];

  // Select the sample byte. A sample whose read returned nothing is sent
  // as zero. Bytes 1 and 2 come from the upper part of the word held when
  // byte 0 is loaded, because a reset of the FIFO's ADC side may clear its
  // read data before they are sent.
  always_comb begin
    case (index_mod3)
      2'd2:    sample_byte = fifo_rd_valid ? fifo_rd_data[7:0] : 8'd0;
      2'd0:    sample_byte = sample_upper[7:0];
      default: sample_byte = sample_upper[15:8];
    endcase
  end

  always_comb begin
    if (!data_position) begin
      next_byte = 8'd0;
    end else if (index == 8'd0) begin
      next_byte = SYNC_WORD[{codeword, 3'd0} +: 8];
    end else if (sample_position) begin
      next_byte = sample_byte;
    end else if ((index == 8'd1) & (codeword < 3'd3)) begin
      next_byte = justification_byte;
    end else if ((index == 8'd2) | (index == 8'd3)) begin
      next_byte = telemetry_byte;
    end else begin
      next_byte = 8'h55 ^ index;
    end
  end

  // Load the byte register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_valid    <= 1'b0;
      fr_byte     <= 8'd0;
      fr_sof      <= 1'b0;
      fr_cw_start <= 1'b0;
      fr_cw_last  <= 1'b0;
      frame_tick  <= 1'b0;
    end else begin
      fr_valid    <= advance & data_position;
      fr_byte     <= advance ? next_byte : 8'd0;
      fr_sof      <= frame_start;
      fr_cw_start <= advance & (index == 8'd0);
      fr_cw_last  <= advance & (index == LAST_DATA_INDEX);
      frame_tick  <= frame_start;
    end
  end

  // Hold the sample's upper bytes with its first byte
  // The gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
  // and would load the reset value only at a clock edge.
  ifl_clock_gate u_sample_gate (
    .clk        (clk),
    .enable     ((advance & sample_position & (index_mod3 == 2'd2)) | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_upper <= 16'd0;
    end else begin
      sample_upper <= fifo_rd_valid ? fifo_rd_data[23:8] : 16'd0;
    end
  end

`ifndef SYNTHESIS
  // Check that every later frame starts on divider phase 0
  assert property (@(posedge clk) disable iff (!rst_n)
    (running & (codeword == 3'd0) & (index == 8'd0)) |-> frame_phase_ok)
    else $error("frame start outside divider phase 0");
`endif

endmodule
