// Justification vote on the downlink

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

module ifl_justification_tb;

  import ifl_tb_reference_pkg::*;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h05;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam logic [6:0] REG_JUSTIFICATION = 7'h0E;

  localparam logic [15:0] IRQ_JUSTIFICATION_ERROR = 16'h0080;

  localparam real RST_N_LOW_NS = 200.0;
  localparam real VCXO_PERIOD_NS = 32.552;
  localparam int  FRAME_CYCLES = 2040;

  localparam logic [7:0] GENERATOR [17] = '{8'h01, 8'h3B, 8'h0D, 8'h68, 8'hBD, 8'h44, 8'hD1, 8'h1E, 8'h08,
                                            8'hA3, 8'h41, 8'h29, 8'hE5, 8'h62, 8'h32, 8'h24, 8'h3B};

  // Frames ahead of the first checked one: lock, then one frame whose failed vote marks the frame timing
  localparam int LEAD_FRAMES = 7;
  localparam int MARK_FRAME = 6;

  // Justification copies of the checked frames, in codewords 0, 1 and 2
  // A frame whose copies agree now and then sets the copy that the next frame's vote must overrule.
  localparam int CASES = 30;
  localparam logic [7:0] COPIES [CASES][3] = '{
    '{8'h01, 8'h00, 8'h00}, '{8'h00, 8'h40, 8'h00}, '{8'h00, 8'h00, 8'h08},
    '{8'hF0, 8'hF0, 8'hF0},
    '{8'h0A, 8'h0F, 8'h0F}, '{8'h0F, 8'h3F, 8'h0F}, '{8'h0F, 8'h0F, 8'h8E},
    '{8'h00, 8'h03, 8'h00}, '{8'hF0, 8'hF0, 8'h60}, '{8'h81, 8'hF0, 8'hF0},
    '{8'hF0, 8'hF0, 8'hF0},
    '{8'hF0, 8'h00, 8'hF0}, '{8'hF0, 8'hF0, 8'h0F},
    '{8'h00, 8'h00, 8'h00},
    '{8'h00, 8'hF0, 8'hF0},
    '{8'h00, 8'h0F, 8'hF0}, '{8'h0F, 8'hF0, 8'h00}, '{8'hF0, 8'h00, 8'h0F},
    '{8'h03, 8'h03, 8'h00}, '{8'h30, 8'hF0, 8'h30}, '{8'h3C, 8'h00, 8'h3C}, '{8'h33, 8'h33, 8'h33},
    '{8'h01, 8'h02, 8'h04}, '{8'hE0, 8'hF1, 8'hB0}, '{8'h1F, 8'h0E, 8'h4F},
    '{8'hF0, 8'hF0, 8'hF0}, '{8'hF0, 8'hF0, 8'hF0}, '{8'hF0, 8'hF0, 8'hF0},
    '{8'h0F, 8'h0F, 8'h0F}, '{8'h0F, 8'h0F, 8'h0F}
  };

  // Frames after the last checked one, which carry its samples out to the DAC
  localparam int TAIL_FRAMES = 4;
  localparam int FRAMES = LEAD_FRAMES + CASES + TAIL_FRAMES;

  // Chip pins
  wire        adc_clk;
  wire        adc_frame;
  wire [11:0] adc_data;
  wire        dac_clk;
  wire        dac_frame;
  wire [11:0] dac_data;
  wire        lo_clk;
  wire [11:0] lo_data;
  wire        li_clk;
  wire [11:0] li_data;
  wire        spi_miso;
  wire        irq;
  wire        vcxo_ctl;
  wire        lock;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic vcxo_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  // Line source in place of the chip's own line-out data
  logic [11:0] line_data = '0;

  matariki_ifl dut (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_data (adc_data),
    .vcxo_clk (vcxo_clk),
    .dac_clk  (dac_clk),
    .dac_frame(dac_frame),
    .dac_data (dac_data),
    .lo_clk   (lo_clk),
    .lo_data  (lo_data),
    .li_clk   (li_clk),
    .li_data  (li_data),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .irq      (irq),
    .vcxo_ctl (vcxo_ctl),
    .lock     (lock),
    .test_mode(1'b0),
    .scan_en  (1'b0)
  );

  ifl_tb_adc_source adc (
    .adc_clk  (adc_clk),
    .adc_frame(adc_frame),
    .adc_data (adc_data)
  );

  ifl_tb_cable cable (
    .lo_clk (lo_clk),
    .lo_data(line_data),
    .li_clk (li_clk),
    .li_data(li_data)
  );

  real core_period_ns = 8.6806;
  int  error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("%0.1f ns ERROR: %s", $realtime, message);
  endfunction

  // Generate the core clock from the accumulated edge time
  initial begin
    real edge_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_ns = 0.0;
    forever begin
      edge_ns = edge_ns + core_period_ns / 2.0;
      #(edge_ns - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 3.1;
    forever begin
      edge_ns = edge_ns + VCXO_PERIOD_NS / 2.0;
      #(edge_ns - $realtime);
      vcxo_clk = ~vcxo_clk;
    end
  end

  // Stop a run that hangs
  initial begin
    #1.2e6;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Outcome of a vote by the specification: the nearest code, 544 with an error on a tie or beyond two bits
  function automatic int vote_samples(logic [7:0] copies [3], output bit failed);
    logic [7:0] voted;
    int distance [3];
    int nearest;
    int ties;
    voted = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    distance[0] = $countones(voted ^ JUSTIFY_543);
    distance[1] = $countones(voted ^ JUSTIFY_544);
    distance[2] = $countones(voted ^ JUSTIFY_545);
    nearest = 0;
    for (int k = 1; k < 3; k++) begin
      if (distance[k] < distance[nearest]) begin
        nearest = k;
      end
    end
    ties = 0;
    for (int k = 0; k < 3; k++) begin
      if (distance[k] == distance[nearest]) begin
        ties++;
      end
    end
    failed = (ties > 1) || (distance[nearest] > 2);
    return failed ? 544 : 543 + nearest;
  endfunction

  // Copies and outcome of every frame sent
  logic [7:0] frame_copies [FRAMES][3];
  int         frame_samples [FRAMES];
  bit         frame_failed [FRAMES];

  function automatic void plan_frames();
    for (int f = 0; f < FRAMES; f++) begin
      for (int k = 0; k < 3; k++) begin
        if (f == MARK_FRAME) begin
          frame_copies[f][k] = 8'h33;
        end else if (f >= LEAD_FRAMES && f < LEAD_FRAMES + CASES) begin
          frame_copies[f][k] = COPIES[f - LEAD_FRAMES][k];
        end else begin
          frame_copies[f][k] = JUSTIFY_544;
        end
      end
      frame_samples[f] = vote_samples(frame_copies[f], frame_failed[f]);
    end
  endfunction

  // Build one frame: data bytes by the frame layout, parity by the generator, bytes interleaved to depth 8
  logic [7:0]  line_bytes [FRAME_BYTES];
  logic [23:0] sample_index = 24'd1;
  logic [23:0] frame_first_index [FRAMES];
  logic [23:0] expected_words [$];

  function automatic logic [23:0] next_sample();
    logic [23:0] word;
    word = scramble(sample_index);
    sample_index++;
    if (word == 24'd0) begin
      word = scramble(sample_index);
      sample_index++;
    end
    return word;
  endfunction

  function automatic void build_frame(int f);
    logic [7:0] codeword [CODEWORD_BYTES];
    logic [7:0] parity [PARITY_BYTES];
    logic [7:0] feedback;
    logic [23:0] word;
    int slot;
    frame_first_index[f] = sample_index;
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < DATA_BYTES; d++) begin
        case (byte_kind(c, d))
          KIND_SYNC: codeword[d] = SYNC_WORD[c];
          KIND_JUSTIFY: codeword[d] = frame_copies[f][c];
          KIND_TELEMETRY: codeword[d] = 8'(f * 16 + 2 * c + d - 2);
          KIND_FILL: codeword[d] = fill_byte(d);
          default: begin
            slot = sample_slot(c, d);
            if (slot >= 0) begin
              word = (slot < frame_samples[f]) ? next_sample() : 24'd0;
              if (slot < frame_samples[f]) begin
                expected_words.push_back(word);
              end
              codeword[d] = word[7:0];
              codeword[d + 1] = word[15:8];
              codeword[d + 2] = word[23:16];
              d += 2;
            end
          end
        endcase
      end

      // Divide by the generator, x^15 coefficient first
      parity = '{default: 8'd0};
      for (int d = 0; d < DATA_BYTES; d++) begin
        feedback = codeword[d] ^ parity[0];
        for (int i = 0; i < PARITY_BYTES - 1; i++) begin
          parity[i] = parity[i + 1] ^ gf_mul(feedback, GENERATOR[i + 1]);
        end
        parity[PARITY_BYTES - 1] = gf_mul(feedback, GENERATOR[PARITY_BYTES]);
      end
      for (int i = 0; i < PARITY_BYTES; i++) begin
        codeword[DATA_BYTES + i] = parity[i];
      end
      if (syndrome_weight(codeword) != 0) begin
        fail($sformatf("frame %0d codeword %0d is not a codeword of the code", f, c));
      end
      for (int d = 0; d < CODEWORD_BYTES; d++) begin
        line_bytes[d * 8 + c] = codeword[d];
      end
    end
  endfunction

  // Send the frames in line words, rising half first, on the chip's line-out clock
  int         frame_sent = -1;
  int         word_sent = 0;
  logic [23:0] line_word = '0;

  always @(posedge lo_clk) begin
    if (rst_n && frame_sent < FRAMES) begin
      if (frame_sent < 0 || word_sent == FRAME_BYTES / 3) begin
        frame_sent++;
        word_sent = 0;
        if (frame_sent < FRAMES) begin
          build_frame(frame_sent);
        end
      end
      if (frame_sent < FRAMES) begin
        line_word = {line_bytes[3 * word_sent + 2], line_bytes[3 * word_sent + 1], line_bytes[3 * word_sent]};
        word_sent++;
      end else begin
        line_word = '0;
      end
    end
    line_data = line_word[11:0];
  end

  always @(negedge lo_clk) begin
    line_data = line_word[23:12];
  end

  // Check every sample at the DAC pins against the samples that the votes let through
  logic [11:0] dac_i_half;
  bit          dac_started = 0;
  longint      dac_checked = 0;
  logic [23:0] dac_last = '0;

  always @(posedge dac_clk) begin
    #(VCXO_PERIOD_NS / 4.0);
    dac_i_half = dac_data;
  end

  always @(negedge dac_clk) begin
    logic [23:0] word;
    int found;
    #(VCXO_PERIOD_NS / 4.0);
    word = {dac_data, dac_i_half};
    if (!dac_started) begin
      if (word != 24'd0) begin
        found = -1;
        foreach (expected_words[i]) begin
          if (expected_words[i] == word) begin
            found = i;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("DAC sample %06h was never sent", word));
        end else begin
          $display("DAC: first sample %06h, index %0d", word, unscramble(word));
          repeat (found) begin
            void'(expected_words.pop_front());
          end
          dac_started = 1;
        end
      end
    end
    if (dac_started) begin
      if (expected_words.size() == 0) begin
        fail($sformatf("DAC sample %06h after the last one sent", word));
      end else if (word != expected_words[0]) begin
        fail($sformatf("DAC sample %06h (index %0d), expected %06h (index %0d)", word, unscramble(word),
                       expected_words[0], unscramble(expected_words[0])));
        dac_started = 0;
      end else begin
        void'(expected_words.pop_front());
        dac_last = word;
        dac_checked++;
      end
    end
  end

  // SPI master, mode 0, 20 MHz
  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                              output logic [15:0] read_data);
    logic [31:0] shift;
    int bits;
    bits = read ? 32 : 24;
    shift = read ? {1'b1, address, 24'd0} : {1'b0, address, write_data, 8'd0};
    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[31];
    #25;
    for (int i = 0; i < bits; i++) begin
      spi_sclk = 1'b1;
      if (read && i >= 16) begin
        read_data[31 - i] = spi_miso;
      end
      #25;
      spi_sclk = 1'b0;
      if (i < bits - 1) begin
        spi_mosi = shift[30 - i];
        #25;
      end
    end
    #25;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #50;
  endtask

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_transfer(0, address, value, unused);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1, address, 16'd0, value);
  endtask

  // Wait until a number of core cycles after a time
  task automatic wait_after(realtime from_ns, int cycles);
    realtime target;
    target = from_ns + real'(cycles) * core_period_ns;
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // Each frame's vote reaches IRQ_STATUS one frame after the last, and its sample count reaches JUSTIFICATION at
  // the frame's end, about 1500 cycles later. The failed vote of the marking frame gives the first of these times.
  realtime mark_ns = -1.0;

  task automatic check_frames();
    logic [15:0] value;
    realtime vote_ns;
    int f;
    int code;
    wait (mark_ns >= 0.0 || frame_sent > MARK_FRAME + 3);
    if (mark_ns < 0.0) begin
      fail("no JUSTIFICATION_ERROR from the marking frame");
      return;
    end
    $display("frame %0d: vote failed as planned, irq at %0.1f ns", MARK_FRAME, mark_ns);
    for (int k = 0; k <= CASES + 1; k++) begin
      f = MARK_FRAME + k;
      vote_ns = mark_ns + real'(k * FRAME_CYCLES) * core_period_ns;

      // Read and clear this frame's vote error
      wait_after(vote_ns, 100);
      if (irq !== frame_failed[f]) begin
        fail($sformatf("frame %0d: irq is %b, expected %b", f, irq, frame_failed[f]));
      end
      reg_read(REG_IRQ_STATUS, value);
      if (((value & IRQ_JUSTIFICATION_ERROR) != 16'd0) != frame_failed[f]) begin
        fail($sformatf("frame %0d: IRQ_STATUS reads %04h, JUSTIFICATION_ERROR expected %0s", f, value,
                       frame_failed[f] ? "set" : "clear"));
      end
      if ((value & IRQ_JUSTIFICATION_ERROR) != 16'd0) begin
        reg_write(REG_IRQ_STATUS, IRQ_JUSTIFICATION_ERROR);
      end

      // Read the sample count of the frame before
      if (k > 0) begin
        wait_after(vote_ns, 1000);
        reg_read(REG_JUSTIFICATION, value);
        code = frame_samples[f - 1] - 543;
        $display("frame %0d: copies %02h %02h %02h, %0d samples%0s, JUSTIFICATION reads %04h", f - 1,
                 frame_copies[f - 1][0], frame_copies[f - 1][1], frame_copies[f - 1][2], frame_samples[f - 1],
                 frame_failed[f - 1] ? " and JUSTIFICATION_ERROR" : "", value);
        if (value[9:8] != 2'(code)) begin
          fail($sformatf("frame %0d: received JUSTIFICATION %0d, expected %0d", f - 1, value[9:8], code));
        end
      end
    end
  endtask

  always @(posedge irq) begin
    if (mark_ns < 0.0) begin
      mark_ns = $realtime;
    end
  end

  initial begin
    logic [15:0] ignored;
    int last_case_index;
    $display("test justification vote");
    reference_init();
    plan_frames();
    adc.running = 1;

    // Clock the SPI shift logic once while rst_n is low, so that its clear acts from any start state
    spi_transfer(1, REG_ID, 16'd0, ignored);
    #(RST_N_LOW_NS);
    @(negedge clk_core);
    rst_n = 1'b1;
    #100;
    reg_write(REG_IRQ_ENABLE, IRQ_JUSTIFICATION_ERROR);
    wait (lock === 1'b1);
    $display("locked in frame %0d", frame_sent);
    if (frame_sent >= MARK_FRAME) begin
      fail($sformatf("lock came only in frame %0d, after the marking frame", frame_sent));
    end

    check_frames();

    // Every sample of the checked frames must have reached the DAC
    wait (frame_sent >= FRAMES);
    #(real'(FRAME_CYCLES) * core_period_ns);
    last_case_index = frame_first_index[LEAD_FRAMES + CASES] - 1;
    $display("DAC: %0d samples checked, up to index %0d, last checked frame ends at index %0d", dac_checked,
             unscramble(dac_last), last_case_index);
    if (!dac_started || unscramble(dac_last) < last_case_index) begin
      fail("the samples of the checked frames did not all reach the DAC");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
