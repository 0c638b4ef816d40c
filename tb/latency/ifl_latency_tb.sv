// Latency bench at the memory pins and pads

`timescale 1ns/1ps

`include "tb/ifl_tb_reference.sv"
`include "tb/ifl_tb_adc_source.sv"
`include "tb/ifl_tb_cable.sv"

module ifl_latency_tb;

  import ifl_tb_reference_pkg::*;

  localparam real ADC_PERIOD_NS = 32.552;
  localparam real UPLINK_LIMIT = 11.0;
  localparam real DOWNLINK_LIMIT = 14.0;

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
  wire        ingress_clk = dut.u_core.u_ingress_fifo.u_ram.u_macro.B_CLK;
  wire        ingress_read = dut.u_core.u_ingress_fifo.u_ram.u_macro.B_MEN & dut.u_core.u_ingress_fifo.u_ram.u_macro.B_REN;
  wire [31:0] ingress_dout = dut.u_core.u_ingress_fifo.u_ram.u_macro.B_DOUT;

  wire        interleaver_clk [2];
  wire        interleaver_write [2];
  wire        interleaver_read [2];
  wire [8:0]  interleaver_addr [2];
  assign interleaver_clk[0] = dut.u_core.u_interleaver.u_bank0.u_macro.A_CLK;
  assign interleaver_clk[1] = dut.u_core.u_interleaver.u_bank1.u_macro.A_CLK;
  assign interleaver_write[0] = dut.u_core.u_interleaver.u_bank0.u_macro.A_MEN & dut.u_core.u_interleaver.u_bank0.u_macro.A_WEN;
  assign interleaver_write[1] = dut.u_core.u_interleaver.u_bank1.u_macro.A_MEN & dut.u_core.u_interleaver.u_bank1.u_macro.A_WEN;
  assign interleaver_read[0] = dut.u_core.u_interleaver.u_bank0.u_macro.A_MEN & dut.u_core.u_interleaver.u_bank0.u_macro.A_REN;
  assign interleaver_read[1] = dut.u_core.u_interleaver.u_bank1.u_macro.A_MEN & dut.u_core.u_interleaver.u_bank1.u_macro.A_REN;
  assign interleaver_addr[0] = dut.u_core.u_interleaver.u_bank0.u_macro.A_ADDR;
  assign interleaver_addr[1] = dut.u_core.u_interleaver.u_bank1.u_macro.A_ADDR;

  wire        deinterleaver_clk [2];
  wire        deinterleaver_write [2];
  wire        deinterleaver_read [2];
  wire [8:0]  deinterleaver_addr [2];
  wire [31:0] deinterleaver_dout [2];
  assign deinterleaver_clk[0] = dut.u_core.u_deinterleaver.u_bank0.u_macro.A_CLK;
  assign deinterleaver_clk[1] = dut.u_core.u_deinterleaver.u_bank1.u_macro.A_CLK;
  assign deinterleaver_write[0] = dut.u_core.u_deinterleaver.u_bank0.u_macro.A_MEN & dut.u_core.u_deinterleaver.u_bank0.u_macro.A_WEN;
  assign deinterleaver_write[1] = dut.u_core.u_deinterleaver.u_bank1.u_macro.A_MEN & dut.u_core.u_deinterleaver.u_bank1.u_macro.A_WEN;
  assign deinterleaver_read[0] = dut.u_core.u_deinterleaver.u_bank0.u_macro.A_MEN & dut.u_core.u_deinterleaver.u_bank0.u_macro.A_REN;
  assign deinterleaver_read[1] = dut.u_core.u_deinterleaver.u_bank1.u_macro.A_MEN & dut.u_core.u_deinterleaver.u_bank1.u_macro.A_REN;
  assign deinterleaver_addr[0] = dut.u_core.u_deinterleaver.u_bank0.u_macro.A_ADDR;
  assign deinterleaver_addr[1] = dut.u_core.u_deinterleaver.u_bank1.u_macro.A_ADDR;
  assign deinterleaver_dout[0] = dut.u_core.u_deinterleaver.u_bank0.u_macro.A_DOUT;
  assign deinterleaver_dout[1] = dut.u_core.u_deinterleaver.u_bank1.u_macro.A_DOUT;

  wire        buffer_clk = dut.u_core.u_rsdec.u_buffer.u_macro.A_CLK;
  wire        buffer_write = dut.u_core.u_rsdec.u_buffer.u_macro.A_MEN & dut.u_core.u_rsdec.u_buffer.u_macro.A_WEN;
  wire        buffer_read = dut.u_core.u_rsdec.u_buffer.u_macro.A_MEN & dut.u_core.u_rsdec.u_buffer.u_macro.A_REN;
  wire [7:0]  buffer_addr = dut.u_core.u_rsdec.u_buffer.u_macro.A_ADDR;
  wire [31:0] buffer_din = dut.u_core.u_rsdec.u_buffer.u_macro.A_DIN;

  wire        egress_clk = dut.u_core.u_egress_fifo.u_ram.u_macro.A_CLK;
  wire        egress_write = dut.u_core.u_egress_fifo.u_ram.u_macro.A_MEN & dut.u_core.u_egress_fifo.u_ram.u_macro.A_WEN;
  wire [31:0] egress_din = dut.u_core.u_egress_fifo.u_ram.u_macro.A_DIN;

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
  int  interleaver_count = 0;
  int  interleaver_last_bank = -1;
  real interleaver_last_read_ns = 0.0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_interleaver
    always @(posedge interleaver_clk[bank]) begin
      int source;
      if (interleaver_write[bank] === 1'b1) begin
        interleaver_write_ns[bank][interleaver_addr[bank]] = $realtime;
      end else if (interleaver_read[bank] === 1'b1) begin
        if (bank != interleaver_last_bank || $realtime - interleaver_last_read_ns > 1.5 * core_period_ns
            || interleaver_count == FRAME_BYTES) begin
          interleaver_frame++;
          interleaver_count = 0;
          interleaver_frame_start_ns[interleaver_frame % 2] = $realtime;
        end
        // Line byte n is codeword-order byte (n mod 8) * 255 + n div 8,
        // packed four to a word in that order
        source = (interleaver_count % 8) * 255 + interleaver_count / 8;
        if (interleaver_addr[bank] != 9'(source / 4)) begin
          fail($sformatf("interleaver read %0d at word %0d, expected %0d", interleaver_count,
                         interleaver_addr[bank], source / 4));
        end
        interleaver_residency[interleaver_frame % 2][interleaver_count] =
          cycles(interleaver_write_ns[bank][interleaver_addr[bank]], $realtime) + 6.0 - real'(source % 4);
        interleaver_count++;
        interleaver_last_bank = bank;
        interleaver_last_read_ns = $realtime;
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

  // Downlink: deinterleaver reads in codeword order, with the byte read
  real        deinterleaver_read_ns [4][FRAME_BYTES];
  logic [7:0] deinterleaver_byte [4][FRAME_BYTES];
  int         deinterleaver_frame = 0;
  int         deinterleaver_count = 0;
  int         deinterleaver_last_bank = -1;
  real        deinterleaver_last_read_ns = 0.0;

  // Sample word to (deinterleaver frame, first codeword-order byte)
  int         downlink_frame_of [logic [23:0]];
  int         downlink_byte_of [logic [23:0]];

  for (genvar bank = 0; bank < 2; bank++) begin : g_deinterleaver
    always @(posedge deinterleaver_clk[bank]) begin
      int line_byte;
      int frame;
      int position;
      int c;
      int d;
      real edge_ns;
      logic [23:0] word;
      if (deinterleaver_read[bank] === 1'b1) begin
        edge_ns = $realtime;
        if (bank != deinterleaver_last_bank || edge_ns - deinterleaver_last_read_ns > 1.5 * core_period_ns
            || deinterleaver_count == FRAME_BYTES) begin
          deinterleaver_frame++;
          deinterleaver_count = 0;
        end
        frame = deinterleaver_frame % 4;
        position = deinterleaver_count;
        c = position / 255;
        d = position % 255;
        line_byte = d * 8 + c;
        deinterleaver_count++;
        deinterleaver_last_bank = bank;
        deinterleaver_last_read_ns = edge_ns;
        #0.2;
        deinterleaver_read_ns[frame][position] = edge_ns;
        deinterleaver_byte[frame][position] = deinterleaver_dout[bank][8 * (line_byte % 4) +: 8];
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
    up_worst = 0.0;
    down_worst = 0.0;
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
    $display("latency: uplink %0d byte positions, %0d measurements, %0d not constant", up_positions, up_measured,
             up_moving);
    $display("latency: downlink %0d byte positions, %0d measurements, %0d not constant", down_positions,
             down_measured, down_moving);
    $display("FIGURE uplink_latency_cycles %0.2f", up_worst);
    $display("FIGURE downlink_latency_cycles %0.2f", down_worst);
    for (int i = 0; i < 2040; i++) begin
      if (sample_slot(i / 255, i % 255 - (i % 255 - (i / 255 == 7 ? 32 : 35) + 300) % 3) >= 0
          && i % 255 < DATA_BYTES && (!up_seen[i] || !down_seen[i])) begin
        $display("latency: codeword %0d byte %0d not measured (uplink %0d, downlink %0d)", i / 255, i % 255,
                 up_seen[i], down_seen[i]);
      end
    end
    if (up_positions < 1635 || down_positions < 1635) begin
      fail("not every sample byte position was measured in both directions");
    end
    if (up_worst > UPLINK_LIMIT) begin
      fail($sformatf("uplink latency %0.2f cycles over the limit of %0.0f", up_worst, UPLINK_LIMIT));
    end
    if (down_worst > DOWNLINK_LIMIT) begin
      fail($sformatf("downlink latency %0.2f cycles over the limit of %0.0f", down_worst, DOWNLINK_LIMIT));
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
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
