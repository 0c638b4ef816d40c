// Latency bench for word-wide interleaver banks

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

// Memory macro instances, by their names in the RTL or in the final netlists
// A netlist keeps each flattened path as one escaped name, which the space before the pin ends.
`ifdef LATENCY_NETLIST
`define INGRESS_RAM(pin) dut.\u_core.u_ingress_fifo.u_ram.u_macro .pin
`define INTERLEAVER0_RAM(pin) dut.\u_core.u_interleaver.u_bank0.u_macro .pin
`define INTERLEAVER1_RAM(pin) dut.\u_core.u_interleaver.u_bank1.u_macro .pin
`define DEINTERLEAVER0_RAM(pin) dut.\u_core.u_deinterleaver.u_bank0.u_macro .pin
`define DEINTERLEAVER1_RAM(pin) dut.\u_core.u_deinterleaver.u_bank1.u_macro .pin
`define BUFFER_RAM(pin) dut.\u_core.u_rsdec .\u_buffer.u_macro .pin
`define EGRESS_RAM(pin) dut.\u_core.u_egress_fifo.u_ram.u_macro .pin
`else
`define INGRESS_RAM(pin) dut.u_core.u_ingress_fifo.u_ram.u_macro.pin
`define INTERLEAVER0_RAM(pin) dut.u_core.u_interleaver.u_bank0.u_macro.pin
`define INTERLEAVER1_RAM(pin) dut.u_core.u_interleaver.u_bank1.u_macro.pin
`define DEINTERLEAVER0_RAM(pin) dut.u_core.u_deinterleaver.u_bank0.u_macro.pin
`define DEINTERLEAVER1_RAM(pin) dut.u_core.u_deinterleaver.u_bank1.u_macro.pin
`define BUFFER_RAM(pin) dut.u_core.u_rsdec.u_buffer.u_macro.pin
`define EGRESS_RAM(pin) dut.u_core.u_egress_fifo.u_ram.u_macro.pin
`endif

module ifl_latency_word_tb;

  import ifl_tb_reference_pkg::*;

  localparam real ADC_PERIOD_NS = 32.552;
  real uplink_limit = 11.0;
  real downlink_limit = 14.0;

  // Chip pins
  wire        adc_clk;
  wire        adc_frame;
  wire [11:0] adc_data;
  wire        vcxo_clk;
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
  logic vcxo_clk_drive = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  assign vcxo_clk = vcxo_clk_drive;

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
    .lo_data(lo_data),
    .li_clk (li_clk),
    .li_data(li_data)
  );

  // Memory pins
  wire        ingress_clk = `INGRESS_RAM(B_CLK);
  wire        ingress_read = `INGRESS_RAM(B_MEN) & `INGRESS_RAM(B_REN);
  wire [31:0] ingress_dout = `INGRESS_RAM(B_DOUT);

  wire        interleaver_clk [2];
  wire        interleaver_write [2];
  wire        interleaver_read [2];
  wire [8:0]  interleaver_addr [2];
  assign interleaver_clk[0] = `INTERLEAVER0_RAM(A_CLK);
  assign interleaver_clk[1] = `INTERLEAVER1_RAM(A_CLK);
  assign interleaver_write[0] = `INTERLEAVER0_RAM(A_MEN) & `INTERLEAVER0_RAM(A_WEN);
  assign interleaver_write[1] = `INTERLEAVER1_RAM(A_MEN) & `INTERLEAVER1_RAM(A_WEN);
  assign interleaver_read[0] = `INTERLEAVER0_RAM(A_MEN) & `INTERLEAVER0_RAM(A_REN);
  assign interleaver_read[1] = `INTERLEAVER1_RAM(A_MEN) & `INTERLEAVER1_RAM(A_REN);
  assign interleaver_addr[0] = `INTERLEAVER0_RAM(A_ADDR);
  assign interleaver_addr[1] = `INTERLEAVER1_RAM(A_ADDR);

  wire        deinterleaver_clk [2];
  wire        deinterleaver_write [2];
  wire        deinterleaver_read [2];
  wire [8:0]  deinterleaver_addr [2];
  wire [31:0] deinterleaver_dout [2];
  assign deinterleaver_clk[0] = `DEINTERLEAVER0_RAM(A_CLK);
  assign deinterleaver_clk[1] = `DEINTERLEAVER1_RAM(A_CLK);
  assign deinterleaver_write[0] = `DEINTERLEAVER0_RAM(A_MEN) & `DEINTERLEAVER0_RAM(A_WEN);
  assign deinterleaver_write[1] = `DEINTERLEAVER1_RAM(A_MEN) & `DEINTERLEAVER1_RAM(A_WEN);
  assign deinterleaver_read[0] = `DEINTERLEAVER0_RAM(A_MEN) & `DEINTERLEAVER0_RAM(A_REN);
  assign deinterleaver_read[1] = `DEINTERLEAVER1_RAM(A_MEN) & `DEINTERLEAVER1_RAM(A_REN);
  assign deinterleaver_addr[0] = `DEINTERLEAVER0_RAM(A_ADDR);
  assign deinterleaver_addr[1] = `DEINTERLEAVER1_RAM(A_ADDR);
  assign deinterleaver_dout[0] = `DEINTERLEAVER0_RAM(A_DOUT);
  assign deinterleaver_dout[1] = `DEINTERLEAVER1_RAM(A_DOUT);

  wire        buffer_clk = `BUFFER_RAM(A_CLK);
  wire        buffer_write = `BUFFER_RAM(A_MEN) & `BUFFER_RAM(A_WEN);
  wire        buffer_read = `BUFFER_RAM(A_MEN) & `BUFFER_RAM(A_REN);
  wire [7:0]  buffer_addr = `BUFFER_RAM(A_ADDR);
  wire [31:0] buffer_din = `BUFFER_RAM(A_DIN);

  wire        egress_clk = `EGRESS_RAM(A_CLK);
  wire        egress_write = `EGRESS_RAM(A_MEN) & `EGRESS_RAM(A_WEN);
  wire [31:0] egress_din = `EGRESS_RAM(A_DIN);

  real    core_period_ns = 8.6806;
  int     error_count = 0;
  bit     measuring = 0;
  string  phase_name = "start";

  task automatic fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("%0.1f ns ERROR: %s", $realtime, message);
    end
  endtask

  function automatic real cycles(real from_ns, real to_ns);
    return (to_ns - from_ns) / core_period_ns;
  endfunction

  // Bank accesses by frame: interleaver writes and reads, deinterleaver writes and reads
  // A bank's frame ends at a change of bank or after its 512th word. In steady traffic the accesses pause at most 25
  // cycles, so a longer pause comes from a reset, a loss of lock or a gap in the line bytes. After it the frame
  // either goes on at its next word or, cut short, starts again at word 0.
  localparam int  BANK_WORDS = 512;
  localparam real ACCESS_PAUSE_CYCLES = 32.0;

  string access_name [4] = '{"interleaver write", "interleaver read", "deinterleaver write", "deinterleaver read"};
  int    access_bank [4] = '{-1, -1, -1, -1};
  int    access_count [4] = '{0, 0, 0, 0};
  real   access_last_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  int    access_frames [4][2];
  int    access_cut [4] = '{0, 0, 0, 0};

  // Codeword order steps through the words. Line order reads the eight codewords' words of a group of four line
  // rows in turn.
  function automatic int expected_word(int stream, int index);
    if (stream == 0 || stream == 3) begin
      return index;
    end
    return (index % 8) * 64 + index / 8;
  endfunction

  // Count one access, check its word and give its place in the bank's frame
  task automatic count_access(input int stream, input int bank, input int address, output int index,
                              output bit first);
    bit pause;
    bit resume;
    pause = cycles(access_last_ns[stream], $realtime) > ACCESS_PAUSE_CYCLES;
    resume = pause && bank == access_bank[stream] && access_count[stream] < BANK_WORDS
             && address == expected_word(stream, access_count[stream]);
    first = access_bank[stream] < 0 || bank != access_bank[stream] || (pause && !resume)
            || access_count[stream] == BANK_WORDS;
    if (resume) begin
      $display("%0.1f ns latency: %s frame of bank %0d goes on at word %0d after a pause of %0.0f cycles", $realtime,
               access_name[stream], bank, address, cycles(access_last_ns[stream], $realtime));
    end
    if (first && access_bank[stream] >= 0) begin
      if (access_count[stream] == BANK_WORDS) begin
        access_frames[stream][access_bank[stream]]++;
      end else if (pause) begin
        access_cut[stream]++;
        $display("%0.1f ns latency: %s frame of bank %0d cut after %0d words", $realtime, access_name[stream],
                 access_bank[stream], access_count[stream]);
      end else begin
        fail($sformatf("%s frame of bank %0d has %0d words, not %0d", access_name[stream], access_bank[stream],
                       access_count[stream], BANK_WORDS));
      end
    end
    if (first) begin
      access_count[stream] = 0;
    end
    index = access_count[stream];
    if (address != expected_word(stream, index)) begin
      fail($sformatf("%s %0d of a frame in bank %0d at word %0d, expected %0d", access_name[stream], index, bank,
                     address, expected_word(stream, index)));
    end
    access_count[stream]++;
    access_bank[stream] = bank;
    access_last_ns[stream] = $realtime;
  endtask

  // Clocks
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
      edge_ns = edge_ns + 32.552 / 2.0;
      #(edge_ns - $realtime);
      vcxo_clk_drive = ~vcxo_clk_drive;
    end
  end

  // SPI writes for the domain resets and a fill read
  task automatic spi_access(input bit read, input logic [6:0] address, input logic [15:0] value,
                            output logic [15:0] result);
    logic [31:0] shift;
    int bits;
    bits = read ? 32 : 24;
    shift = read ? {1'b1, address, 24'd0} : {1'b0, address, value, 8'd0};
    result = '0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[31];
    #25;
    for (int i = 0; i < bits; i++) begin
      spi_sclk = 1'b1;
      if (read && i >= 16) begin
        result[31 - i] = spi_miso;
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
    #50;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_access(0, address, value, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_access(1, address, 16'd0, value);
  endtask

  // Uplink: ingress read edge of each sample, by value

  real ingress_read_ns [logic [23:0]];

  always @(posedge ingress_clk) begin
    real edge_ns;
    if (ingress_read === 1'b1) begin
      edge_ns = $realtime;
      #0.2;
      if (ingress_dout[23:0] != 24'd0) begin
        ingress_read_ns[ingress_dout[23:0]] = edge_ns;
      end
      if (ingress_read_ns.size() > 4096) begin
        ingress_read_ns.delete();
      end
    end
  end

  // Uplink: interleaver write and read edges; a frame is read in line order
  real interleaver_write_ns [2][512];
  real interleaver_frame_start_ns [2];
  real interleaver_residency [2][FRAME_BYTES];
  int  interleaver_frame = 0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_interleaver
    always @(posedge interleaver_clk[bank]) begin
      int  index;
      bit  first;
      int  group;
      int  c;
      int  last_lane;
      real span;
      if (interleaver_write[bank] === 1'b1) begin
        count_access(0, bank, interleaver_addr[bank], index, first);
        interleaver_write_ns[bank][interleaver_addr[bank]] = $realtime;
      end else if (interleaver_read[bank] === 1'b1) begin
        count_access(1, bank, interleaver_addr[bank], index, first);
        if (first) begin
          interleaver_frame++;
          interleaver_frame_start_ns[interleaver_frame % 2] = $realtime;
        end

        // Residency of each byte of the word, by lane
        // A byte of lane L entered the packing register (last_lane - L) + 1 edges before the write, and it reaches
        // the output byte register 2 + 8 * L edges after the read, when its line byte comes up.
        group = index / 8;
        c = index % 8;
        last_lane = (group == 63) ? 2 : 3;
        span = cycles(interleaver_write_ns[bank][interleaver_addr[bank]], $realtime);
        for (int lane = 0; lane <= last_lane; lane++) begin
          interleaver_residency[interleaver_frame % 2][(group * 4 + lane) * 8 + c] =
            span + 3.0 + real'(last_lane) + 7.0 * real'(lane);
        end
      end
    end
  end

  // Uplink: line-out frames at the pads

  logic [11:0] lo_rise_half;
  real         lo_rise_ns [3];
  real         lo_fall_ns;
  logic [7:0]  up_history [8];
  logic [7:0]  up_frame [FRAME_BYTES];
  real         up_launch_ns [FRAME_BYTES];
  bit          up_aligned = 0;
  int          up_position = 0;
  real         up_start_ns;

  // Results by codeword byte (c * 255 + d)
  real    up_first [2040];
  real    up_min [2040];
  real    up_max [2040];
  bit     up_seen [2040];
  longint up_measured = 0;
  real    down_min [2040];
  real    down_max [2040];
  bit     down_seen [2040];
  longint down_measured = 0;
  int     frames_by_count [3] = '{0, 0, 0};
  int     measured_by_count [3] = '{0, 0, 0};
  int     up_frames = 0;

  task automatic record(bit uplink, int position, real value);
    if (uplink) begin
      if (!up_seen[position]) begin
        up_seen[position] = 1;
        up_min[position] = value;
        up_max[position] = value;
      end
      if (value < up_min[position]) begin
        up_min[position] = value;
      end
      if (value > up_max[position]) begin
        up_max[position] = value;
      end
      up_measured++;
    end else begin
      if (!down_seen[position]) begin
        down_seen[position] = 1;
        down_min[position] = value;
        down_max[position] = value;
      end
      if (value < down_min[position]) begin
        down_min[position] = value;
      end
      if (value > down_max[position]) begin
        down_max[position] = value;
      end
      down_measured++;
    end
  endtask

  task automatic measure_uplink_frame();
    int count;
    int slot;
    int line_byte;
    int which;
    logic [23:0] word;
    real latency;
    count = samples_for_code(up_frame[8]);
    if (count < 0) begin
      return;
    end
    frames_by_count[count - 543]++;
    if (measuring) begin
      measured_by_count[count - 543]++;
    end
    up_frames++;

    // The interleaver read frame that feeds this line frame started last
    which = (interleaver_frame_start_ns[interleaver_frame % 2] <= up_start_ns) ? interleaver_frame % 2
          : (interleaver_frame + 1) % 2;
    for (int c = 0; c < CODEWORDS; c++) begin
      for (int d = 0; d < DATA_BYTES; d++) begin
        slot = sample_slot(c, d);
        if (slot < 0 || slot >= count) begin
          continue;
        end
        word = {up_frame[(d + 2) * 8 + c], up_frame[(d + 1) * 8 + c], up_frame[d * 8 + c]};
        if (word == 24'd0 || !ingress_read_ns.exists(word)) begin
          continue;
        end
        for (int b = 0; b < 3; b++) begin
          line_byte = (d + b) * 8 + c;
          latency = cycles(ingress_read_ns[word], up_launch_ns[line_byte]) - interleaver_residency[which][line_byte];
          if (measuring) begin
            record(1, c * 255 + d + b, latency);
          end
        end
      end
    end
  endtask

  function automatic bit history_is_sync();
    for (int i = 0; i < 8; i++) begin
      if (up_history[i] != SYNC_WORD[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge lo_clk) begin
    #1;
    lo_rise_half = lo_data;
    lo_rise_ns[0] = lo_rise_ns[1];
    lo_rise_ns[1] = lo_rise_ns[2];
    lo_rise_ns[2] = $realtime - 1.0;
  end

  // Bits 7:0 of a word finish at the rising edge, bits 15:8 and 23:16 at the falling edge
  always @(negedge lo_clk) begin
    logic [23:0] word;
    real launch_ns;
    #1;
    lo_fall_ns = $realtime - 1.0;
    word = {lo_data, lo_rise_half};
    for (int lane = 0; lane < 3; lane++) begin
      launch_ns = (lane == 0) ? lo_rise_ns[2] : lo_fall_ns;
      for (int i = 0; i < 7; i++) begin
        up_history[i] = up_history[i + 1];
      end
      up_history[7] = word[8 * lane +: 8];
      if (up_aligned) begin
        if (up_position == 0) begin
          up_start_ns = lo_rise_ns[2];
        end
        up_frame[up_position] = word[8 * lane +: 8];
        up_launch_ns[up_position] = launch_ns;
        up_position++;
        if (up_position == 8 && !history_is_sync()) begin
          up_aligned = 0;
        end else if (up_position == FRAME_BYTES) begin
          measure_uplink_frame();
          up_position = 0;
        end
      end else if (lane == 1 && history_is_sync()) begin
        up_aligned = 1;
        up_position = 8;
        up_start_ns = lo_rise_ns[0];
        for (int i = 0; i < 8; i++) begin
          up_frame[i] = SYNC_WORD[i];
          up_launch_ns[i] = 0.0;
        end
      end
    end
  end

  // Downlink: deinterleaver writes in line order, and reads in codeword order with the bytes read
  real        deinterleaver_read_ns [4][FRAME_BYTES];
  logic [7:0] deinterleaver_byte [4][FRAME_BYTES];
  int         deinterleaver_frame = 0;

  // Sample word to (deinterleaver frame, first codeword-order byte)
  int         downlink_frame_of [logic [23:0]];
  int         downlink_byte_of [logic [23:0]];

  for (genvar bank = 0; bank < 2; bank++) begin : g_deinterleaver
    always @(posedge deinterleaver_clk[bank]) begin
      int index;
      bit first;
      int group;
      int frame;
      int position;
      int c;
      int d;
      real edge_ns;
      logic [23:0] word;
      if (deinterleaver_write[bank] === 1'b1) begin
        count_access(2, bank, deinterleaver_addr[bank], index, first);
      end else if (deinterleaver_read[bank] === 1'b1) begin
        edge_ns = $realtime;
        count_access(3, bank, deinterleaver_addr[bank], index, first);
        if (first) begin
          deinterleaver_frame++;
        end
        frame = deinterleaver_frame % 4;
        c = index / 64;
        group = index % 64;
        #0.2;

        // Take the word's bytes in codeword order
        // The byte of lane L reaches the output byte register 2 + L edges after the word's read, so its own read
        // edge is L cycles after that read.
        for (int lane = 0; lane < ((group == 63) ? 3 : 4); lane++) begin
          d = group * 4 + lane;
          position = c * 255 + d;
          deinterleaver_read_ns[frame][position] = edge_ns + real'(lane) * core_period_ns;
          deinterleaver_byte[frame][position] = deinterleaver_dout[bank][8 * lane +: 8];
          if (sample_slot(c, d - 2) >= 0) begin
            word = {deinterleaver_byte[frame][position], deinterleaver_byte[frame][position - 1],
                    deinterleaver_byte[frame][position - 2]};
            downlink_frame_of[word] = frame;
            downlink_byte_of[word] = position - 2;
            if (downlink_frame_of.size() > 8192) begin
              downlink_frame_of.delete();
              downlink_byte_of.delete();
            end
          end
        end
      end
    end
  end

  // Downlink: codeword buffer words
  real        buffer_write_ns [256];
  real        buffer_read_ns [256];
  logic [31:0] buffer_word [256];
  real        buffer_log_ns [$];
  logic [7:0] buffer_log_addr [$];

  always @(posedge buffer_clk) begin
    if (buffer_write === 1'b1) begin
      buffer_write_ns[buffer_addr] = $realtime;
      buffer_word[buffer_addr] = buffer_din;
      buffer_log_ns.push_back($realtime);
      buffer_log_addr.push_back(buffer_addr);
      if (buffer_log_ns.size() > 300) begin
        void'(buffer_log_ns.pop_front());
        void'(buffer_log_addr.pop_front());
      end
    end else if (buffer_read === 1'b1) begin
      buffer_read_ns[buffer_addr] = $realtime;
    end
  end

  // Downlink: egress FIFO writes
  always @(posedge egress_clk) begin
    logic [23:0] word;
    int frame;
    int first;
    int c;
    int d;
    real span;
    real latency;
    real residency;
    word = egress_din[23:0];
    if (egress_write === 1'b1 && word != 24'd0 && downlink_frame_of.exists(word)) begin
      frame = downlink_frame_of[word];
      first = downlink_byte_of[word];
      for (int b = 0; b < 3; b++) begin
        c = (first + b) / 255;
        d = (first + b) % 255;
        residency = buffer_residency(frame, first + b);
        if (residency < 0.0) begin
          continue;
        end
        // The line FIFO read precedes the deinterleaver's packing register
        // by the unpack wait of the byte's lane in its line word
        span = cycles(deinterleaver_read_ns[frame][first + b] + 2.0 * core_period_ns, $realtime);
        latency = span + 2.0 + real'((d * 8 + c) % 3) - residency;
        if (measuring) begin
          record(0, first + b, latency);
        end
      end
    end
  end

  // The byte is packed at the partition's packing register two cycles after
  // the deinterleaver's byte register, and its word is written at the next
  // write edge that carries it. Every byte sees the same buffer delay, so
  // the residency is that of a word's first byte: packed four edges before
  // the write and loaded into the read-side byte register two after the read.
  function automatic real buffer_residency(int frame, int position);
    real pack_ns;
    real write_ns;
    int lane;
    logic [7:0] value;
    pack_ns = deinterleaver_read_ns[frame][position] + 4.0 * core_period_ns;
    value = deinterleaver_byte[frame][position];
    for (int i = 0; i < buffer_log_ns.size(); i++) begin
      write_ns = buffer_log_ns[i];
      if (write_ns > pack_ns + 0.5 && write_ns < pack_ns + 4.5 * core_period_ns) begin
        lane = 4 - $rtoi(cycles(pack_ns, write_ns) + 0.5);
        if (lane >= 0 && lane < 4 && buffer_word[buffer_log_addr[i]][8 * lane +: 8] == value
            && buffer_write_ns[buffer_log_addr[i]] == write_ns
            && buffer_read_ns[buffer_log_addr[i]] > write_ns) begin
          return cycles(write_ns, buffer_read_ns[buffer_log_addr[i]]) + 6.0;
        end
      end
    end
    return -1.0;
  endfunction

  // Settle the ingress fill and run a number of frames
  task automatic settle_ingress(int low, int high, real base_ns);
    logic [15:0] fill;
    int rounds;
    rounds = 0;
    spi_read(7'h07, fill);
    while ((fill < low || fill > high) && rounds < 400) begin
      adc.period_ns = (fill < low) ? base_ns * 0.96 : base_ns * 1.04;
      #1000;
      spi_read(7'h07, fill);
      rounds++;
    end
    adc.period_ns = base_ns;
  endtask

  task automatic wait_lock(real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (lock !== 1'b1 && $realtime < deadline) begin
      #500;
    end
    if (lock !== 1'b1) begin
      fail($sformatf("no lock after %s", phase_name));
    end
  endtask

  task automatic wait_unlock();
    real deadline;
    deadline = $realtime + 8.0 * FRAME_BYTES * core_period_ns;
    while (lock !== 1'b0 && $realtime < deadline) begin
      #500;
    end
    if (lock !== 1'b0) begin
      fail("lock not lost");
    end
  endtask

  task automatic run_frames(int count);
    int target;
    target = up_frames + count;
    wait (up_frames >= target);
  endtask

  // Measure after a disturbance, once traffic has recovered
  task automatic measure_after(string name, int frames);
    phase_name = name;
    measuring = 0;
    wait_lock(1.5e6);
    settle_ingress(110, 150, ADC_PERIOD_NS);
    run_frames(6);
    measuring = 1;
    $display("%0.1f ns latency: measuring after %s", $realtime, name);
    run_frames(frames);
  endtask

  task automatic report();
    real up_worst;
    real down_worst;
    int up_positions;
    int down_positions;
    int up_moving;
    int down_moving;
    real up_least;
    real down_least;
    up_worst = 0.0;
    down_worst = 0.0;
    up_least = 1.0e9;
    down_least = 1.0e9;
    up_positions = 0;
    down_positions = 0;
    up_moving = 0;
    down_moving = 0;
    for (int i = 0; i < 2040; i++) begin
      if (up_seen[i]) begin
        up_positions++;
        if (up_max[i] > up_worst) begin
          up_worst = up_max[i];
        end
        if (up_min[i] < up_least) begin
          up_least = up_min[i];
        end
        if (up_max[i] - up_min[i] > 0.01) begin
          up_moving++;
          if (up_moving <= 5) begin
            fail($sformatf("uplink latency of codeword %0d byte %0d moves from %0.2f to %0.2f", i / 255, i % 255,
                           up_min[i], up_max[i]));
          end
        end
      end
      if (down_seen[i]) begin
        down_positions++;
        if (down_max[i] > down_worst) begin
          down_worst = down_max[i];
        end
        if (down_min[i] < down_least) begin
          down_least = down_min[i];
        end
        if (down_max[i] - down_min[i] > 0.01) begin
          down_moving++;
          if (down_moving <= 5) begin
            fail($sformatf("downlink latency of codeword %0d byte %0d moves from %0.2f to %0.2f", i / 255,
                           i % 255, down_min[i], down_max[i]));
          end
        end
      end
    end
    $display("latency: %0d uplink frames (%0d/%0d/%0d of 543/544/545 samples)", up_frames, frames_by_count[0],
             frames_by_count[1], frames_by_count[2]);
    $display("latency: %0d/%0d/%0d of them measured", measured_by_count[0], measured_by_count[1],
             measured_by_count[2]);
    $display("latency: uplink %0d byte positions, %0d measurements, %0d not constant", up_positions, up_measured,
             up_moving);
    $display("latency: downlink %0d byte positions, %0d measurements, %0d not constant", down_positions,
             down_measured, down_moving);
    $display("latency: uplink %0.2f to %0.2f cycles, downlink %0.2f to %0.2f cycles over the byte positions",
             up_least, up_worst, down_least, down_worst);
    for (int stream = 0; stream < 4; stream++) begin
      $display("latency: %s, %0d/%0d whole frames in banks 0/1, %0d cut by a reset or loss of lock",
               access_name[stream], access_frames[stream][0], access_frames[stream][1], access_cut[stream]);
      if (access_frames[stream][0] == 0 || access_frames[stream][1] == 0) begin
        fail($sformatf("no whole frame of %0d words in each bank for the %s", BANK_WORDS, access_name[stream]));
      end
    end
    $display("FIGURE uplink_latency_cycles %0.2f", up_worst);
    $display("FIGURE downlink_latency_cycles %0.2f", down_worst);
    for (int i = 0; i < 2040; i++) begin
      if (sample_slot(i / 255, i % 255 - (i % 255 - (i / 255 == 7 ? 32 : 35) + 300) % 3) >= 0
          && i % 255 < DATA_BYTES && (!up_seen[i] || !down_seen[i])) begin
        $display("latency: codeword %0d byte %0d not measured (uplink %0d, downlink %0d)", i / 255, i % 255,
                 up_seen[i], down_seen[i]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (measured_by_count[i] == 0) begin
        fail($sformatf("no frame of %0d samples measured", 543 + i));
      end
    end
    if (up_positions < 1635 || down_positions < 1635) begin
      fail("not every sample byte position was measured in both directions");
    end
    // A residency taken too long shows as a latency under zero, which the worst figure alone would hide
    if (up_least < 0.0 || down_least < 0.0) begin
      fail($sformatf("latency under zero cycles (uplink %0.2f, downlink %0.2f)", up_least, down_least));
    end
    if (up_worst > uplink_limit) begin
      fail($sformatf("uplink latency %0.2f cycles over the limit of %0.1f", up_worst, uplink_limit));
    end
    if (down_worst > downlink_limit) begin
      fail($sformatf("downlink latency %0.2f cycles over the limit of %0.1f", down_worst, downlink_limit));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("uplink_limit=%f", uplink_limit));
    void'($value$plusargs("downlink_limit=%f", downlink_limit));
    void'($urandom(seed));
    reference_init();
    adc.running = 1;
    #500;
    rst_n = 1'b1;
    measure_after("rst_n", 6);

    // Frames of 545 and then 543 samples
    settle_ingress(165, 200, ADC_PERIOD_NS / 1.001);
    adc.period_ns = ADC_PERIOD_NS / 1.001;
    run_frames(6);
    settle_ingress(60, 90, ADC_PERIOD_NS * 1.001);
    adc.period_ns = ADC_PERIOD_NS * 1.001;
    run_frames(6);
    adc.period_ns = ADC_PERIOD_NS;

    // Uplink reset released in each divider phase
    for (int phase = 0; phase < 3; phase++) begin
      @(posedge clk_core);
      #(real'(phase) * core_period_ns + 1.0);
      spi_write(7'h03, 16'h0001);
      spi_write(7'h03, 16'h0000);
      wait_unlock();
      measure_after($sformatf("uplink reset, phase %0d", phase), 3);
    end

    spi_write(7'h03, 16'h0002);
    spi_write(7'h03, 16'h0000);
    wait_unlock();
    measure_after("downlink reset", 3);

    spi_write(7'h03, 16'h0004);
    spi_write(7'h03, 16'h0000);
    wait_unlock();
    measure_after("line-in reset", 3);

    spi_write(7'h03, 16'h0008);
    spi_write(7'h03, 16'h0000);
    measure_after("ADC reset", 3);

    spi_write(7'h03, 16'h0010);
    spi_write(7'h03, 16'h0000);
    measure_after("VCXO reset", 3);

    // Reconnect as soon as lock is lost, before the aligner slips away
    cable.cut = 1;
    wait_unlock();
    cable.cut = 0;
    measure_after("relock", 3);

    cable.bit_offset = 8;
    wait_unlock();
    measure_after("relock one byte off", 3);

    report();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #30.0e6;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
