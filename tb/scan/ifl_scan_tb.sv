// Scan shift testbench

`timescale 1ns / 1ps

module ifl_scan_tb;

  // Chain lengths, order and held flip-flops, written from the netlist
  `include "chains.svh"

  localparam time HALF_PERIOD = 20ns;
  localparam int RANDOM_PATTERNS = 4;
  localparam int HOLD_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;

`ifdef SCAN_CHIP
  localparam int SCAN_WIDTH = 8;
`elsif SCAN_CASE
  localparam int SCAN_WIDTH = 1;
`else
  localparam int SCAN_WIDTH = 4;
`endif

  logic                  clock = 1'b0;
  logic                  scan_enable = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_input = '0;
  wire  [SCAN_WIDTH-1:0] scan_output;

`ifdef SCAN_CHIP
  // Chip top in test mode: scan data in on adc_data[7:0], out on lo_data[7:0], rst_n held high
  wire [11:0] lo_data;
  wire [11:0] dac_data;
  wire        lo_clk;
  wire        dac_clk;
  wire        dac_frame;
  wire        spi_miso;
  wire        irq;
  wire        vcxo_ctl;
  wire        lock;

  matariki_ifl dut (
    .adc_clk  (1'b0),
    .adc_frame(1'b0),
    .adc_data ({4'h0, scan_input}),
    .vcxo_clk (1'b0),
    .dac_clk  (dac_clk),
    .dac_frame(dac_frame),
    .dac_data (dac_data),
    .lo_clk   (lo_clk),
    .lo_data  (lo_data),
    .li_clk   (1'b0),
    .li_data  (12'h000),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (spi_miso),
    .clk_core (clock),
    .rst_n    (1'b1),
    .irq      (irq),
    .vcxo_ctl (vcxo_ctl),
    .lock     (lock),
    .test_mode(1'b1),
    .scan_en  (scan_enable)
  );

  assign scan_output = lo_data[7:0];
`elsif SCAN_CASE
  // Small chain of the tracer's cases, named by the define
  `SCAN_CASE dut (
    .clk     (clock),
    .scan_in (scan_input),
    .scan_out(scan_output)
  );
`else
  // Decoder partition in test mode, rst_n held high
  wire       out_valid;
  wire [7:0] out_byte;
  wire       out_sof;
  wire       out_cw_start;
  wire       cw_done;
  wire [3:0] cw_error_count;
  wire       cw_uncorrectable;

  ifl_rsdec dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .enable          (1'b0),
    .in_valid        (1'b0),
    .in_byte         (8'h00),
    .in_sof          (1'b0),
    .in_cw_start     (1'b0),
    .out_valid       (out_valid),
    .out_byte        (out_byte),
    .out_sof         (out_sof),
    .out_cw_start    (out_cw_start),
    .cw_done         (cw_done),
    .cw_error_count  (cw_error_count),
    .cw_uncorrectable(cw_uncorrectable),
    .scan_in         (scan_input),
    .scan_out        (scan_output),
    .scan_en         (scan_enable),
    .test_mode       (1'b1)
  );
`endif

  // Bits shifted into each chain, one a rising edge
  bit stream [CHAIN_COUNT][$];
  int edges = 0;
  int compared = 0;
  int mismatches = 0;

  // Compare every chain output with the bit shifted in one chain length earlier
  task automatic compare_outputs();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic observed;
      logic expected;
      if (edges < CHAIN_LENGTH[chain]) begin
        continue;
      end
      observed = scan_output[CHAIN_OUTPUT[chain]];
      expected = stream[chain][edges - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
      compared++;
      if (observed !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("scan: chain %0d (length %0d) edge %0d: out %b, expected %b",
                   chain, CHAIN_LENGTH[chain], edges, observed, expected);
        end
      end
    end
  endtask

  // Shift one bit into every chain: compare and drive in the low half, then the rising edge
  task automatic shift(input bit bits [CHAIN_COUNT]);
    #(HALF_PERIOD / 2);
    compare_outputs();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_input[CHAIN_INPUT[chain]] = bits[chain];
      stream[chain].push_back(bits[chain]);
    end
    #(HALF_PERIOD / 2);
    clock = 1'b1;
    edges++;
    #(HALF_PERIOD);
    clock = 1'b0;
  endtask

  // Shift a pattern of the longest chain's length into every chain
  task automatic shift_pattern(input string name, input int kind);
    bit pattern [CHAIN_COUNT][CHAIN_LENGTH_MAX];
    bit bits [CHAIN_COUNT];
    $display("scan: %s, %0d edges from %0t", name, CHAIN_LENGTH_MAX, $time);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int index = 0; index < CHAIN_LENGTH_MAX; index++) begin
        case (kind)
          0: pattern[chain][index] = index % 2;
          1: pattern[chain][index] = (index / 2) % 2;
          2: pattern[chain][index] = 1'b0;
          default: pattern[chain][index] = $urandom_range(1);
        endcase
      end

      // The bit shifted in last lands in the first flip-flop of the chain
      if (kind == 3) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (CHAIN_HOLD_MASK[chain][position]) begin
            pattern[chain][CHAIN_LENGTH_MAX - 1 - position] = CHAIN_HOLD_VALUE[chain][position];
          end
        end
      end
    end
    for (int index = 0; index < CHAIN_LENGTH_MAX; index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        bits[chain] = pattern[chain][index];
      end
      shift(bits);
    end
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("scan: %0d chains, longest %0d, %0d flip-flops held at their active value",
             CHAIN_COUNT, CHAIN_LENGTH_MAX, CHAIN_HOLD_COUNT);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_INPUT[chain] >= SCAN_WIDTH || CHAIN_OUTPUT[chain] >= SCAN_WIDTH) begin
        $error("SCAN FAIL: chain %0d uses a pin outside the scan bus", chain);
        $finish;
      end
      $display("scan: chain %0d from input bit %0d to output bit %0d, %0d bits through %0d flip-flops and %0d lockup latches%s",
               chain, CHAIN_INPUT[chain], CHAIN_OUTPUT[chain], CHAIN_LENGTH[chain], CHAIN_FLOPS[chain],
               CHAIN_LATCHES[chain], CHAIN_INVERT[chain] ? ", inverting" : "");
    end

    // Flush alternating patterns
    shift_pattern("flush 0101", 0);
    shift_pattern("flush 0011", 1);

    // Load the reset-register and synchronizer flip-flops active, then stop the clock with them held
    shift_pattern("random with held flip-flops active", 3);
    $display("scan: clock stopped for %0d cycles with the held values loaded", HOLD_CYCLES);
    #(2 * HALF_PERIOD * HOLD_CYCLES);

    // Random patterns, then zeros to bring the last one out
    for (int pattern = 0; pattern < RANDOM_PATTERNS; pattern++) begin
      shift_pattern($sformatf("random pattern %0d", pattern), 4);
    end
    shift_pattern("flush out with zeros", 2);
    #(HALF_PERIOD / 2);
    compare_outputs();

    $display("scan: %0d bits compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || compared == 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
