// Matariki-IFL chip top

module matariki_ifl (
  input  wire        adc_clk,
  input  wire        adc_frame,
  input  wire [11:0] adc_data,
  input  wire        vcxo_clk,
  output wire        dac_clk,
  output wire        dac_frame,
  output wire [11:0] dac_data,

  output wire        lo_clk,
  output wire [11:0] lo_data,
  input  wire        li_clk,
  input  wire [11:0] li_data,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        clk_core,
  input  wire        rst_n,
  output wire        irq,

  output wire        vcxo_ctl,
  output wire        lock,
  input  wire        test_mode,
  input  wire        scan_en
);

  logic        core_adc_clk;
  logic        core_adc_frame;
  logic [11:0] core_adc_data;
  logic        core_vcxo_clk;
  logic        core_dac_clk;
  logic        core_dac_frame;
  logic [11:0] core_dac_data;
  logic        core_lo_clk;
  logic [11:0] core_lo_data;
  logic        core_li_clk;
  logic [11:0] core_li_data;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_irq;
  logic        core_vcxo_ctl;
  logic        core_lock;
  logic        core_test_mode;
  logic        core_scan_en;

  // Pad nets
  // The pad cells have bidirectional pad pins, so each port reaches its pad
  // through a net of its own rather than directly.
  wire         pad_adc_clk;
  wire         pad_adc_frame;
  // verilator lint_off UNUSEDSIGNAL
  wire  [11:0] pad_adc_data;
  // verilator lint_on UNUSEDSIGNAL
  wire         pad_vcxo_clk;
  wire         pad_li_clk;
  // verilator lint_off UNUSEDSIGNAL
  wire  [11:0] pad_li_data;
  // verilator lint_on UNUSEDSIGNAL
  wire         pad_spi_sclk;
  wire         pad_spi_cs_n;
  wire         pad_spi_mosi;
  wire         pad_clk_core;
  wire         pad_rst_n;
  wire         pad_test_mode;
  wire         pad_scan_en;
  wire         pad_dac_clk;
  wire         pad_dac_frame;
  wire  [11:0] pad_dac_data;
  wire         pad_lo_clk;
  wire  [11:0] pad_lo_data;
  wire         pad_spi_miso;
  wire         pad_irq;
  wire         pad_vcxo_ctl;
  wire         pad_lock;

  assign pad_adc_clk   = adc_clk;
  assign pad_adc_frame = adc_frame;
  assign pad_adc_data  = adc_data;
  assign pad_vcxo_clk  = vcxo_clk;
  assign pad_li_clk    = li_clk;
  assign pad_li_data   = li_data;
  assign pad_spi_sclk  = spi_sclk;
  assign pad_spi_cs_n  = spi_cs_n;
  assign pad_spi_mosi  = spi_mosi;
  assign pad_clk_core  = clk_core;
  assign pad_rst_n     = rst_n;
  assign pad_test_mode = test_mode;
  assign pad_scan_en   = scan_en;
  assign dac_clk       = pad_dac_clk;
  assign dac_frame     = pad_dac_frame;
  assign dac_data      = pad_dac_data;
  assign lo_clk        = pad_lo_clk;
  assign lo_data       = pad_lo_data;
  assign spi_miso      = pad_spi_miso;
  assign irq           = pad_irq;
  assign vcxo_ctl      = pad_vcxo_ctl;
  assign lock          = pad_lock;

  // West edge, north to south
  ifl_pad_iovdd u_pad_west_iovdd_0 ();
  ifl_pad_iovss u_pad_west_iovss_0 ();

  ifl_pad_in u_pad_adc_clk (
    .pad (pad_adc_clk),
    .core(core_adc_clk)
  );

  ifl_pad_in u_pad_adc_frame (
    .pad (pad_adc_frame),
    .core(core_adc_frame)
  );

  ifl_pad_in u_pad_adc_data_11 (
    .pad (pad_adc_data[11]),
    .core(core_adc_data[11])
  );

  ifl_pad_in u_pad_adc_data_10 (
    .pad (pad_adc_data[10]),
    .core(core_adc_data[10])
  );

  ifl_pad_in u_pad_adc_data_9 (
    .pad (pad_adc_data[9]),
    .core(core_adc_data[9])
  );

  ifl_pad_in u_pad_adc_data_8 (
    .pad (pad_adc_data[8]),
    .core(core_adc_data[8])
  );

  ifl_pad_in u_pad_adc_data_7 (
    .pad (pad_adc_data[7]),
    .core(core_adc_data[7])
  );

  ifl_pad_in u_pad_adc_data_6 (
    .pad (pad_adc_data[6]),
    .core(core_adc_data[6])
  );

  ifl_pad_in u_pad_adc_data_5 (
    .pad (pad_adc_data[5]),
    .core(core_adc_data[5])
  );

  ifl_pad_in u_pad_adc_data_4 (
    .pad (pad_adc_data[4]),
    .core(core_adc_data[4])
  );

  ifl_pad_in u_pad_adc_data_3 (
    .pad (pad_adc_data[3]),
    .core(core_adc_data[3])
  );

  ifl_pad_in u_pad_adc_data_2 (
    .pad (pad_adc_data[2]),
    .core(core_adc_data[2])
  );

  ifl_pad_in u_pad_adc_data_1 (
    .pad (pad_adc_data[1]),
    .core(core_adc_data[1])
  );

  ifl_pad_in u_pad_adc_data_0 (
    .pad (pad_adc_data[0]),
    .core(core_adc_data[0])
  );

  ifl_pad_in u_pad_vcxo_clk (
    .pad (pad_vcxo_clk),
    .core(core_vcxo_clk)
  );

  ifl_pad_out u_pad_dac_clk (
    .pad (pad_dac_clk),
    .core(core_dac_clk)
  );

  ifl_pad_out u_pad_dac_frame (
    .pad (pad_dac_frame),
    .core(core_dac_frame)
  );

  ifl_pad_out u_pad_dac_data_11 (
    .pad (pad_dac_data[11]),
    .core(core_dac_data[11])
  );

  ifl_pad_out u_pad_dac_data_10 (
    .pad (pad_dac_data[10]),
    .core(core_dac_data[10])
  );

  ifl_pad_out u_pad_dac_data_9 (
    .pad (pad_dac_data[9]),
    .core(core_dac_data[9])
  );

  ifl_pad_out u_pad_dac_data_8 (
    .pad (pad_dac_data[8]),
    .core(core_dac_data[8])
  );

  ifl_pad_out u_pad_dac_data_7 (
    .pad (pad_dac_data[7]),
    .core(core_dac_data[7])
  );

  ifl_pad_out u_pad_dac_data_6 (
    .pad (pad_dac_data[6]),
    .core(core_dac_data[6])
  );

  ifl_pad_out u_pad_dac_data_5 (
    .pad (pad_dac_data[5]),
    .core(core_dac_data[5])
  );

  ifl_pad_out u_pad_dac_data_4 (
    .pad (pad_dac_data[4]),
    .core(core_dac_data[4])
  );

  ifl_pad_out u_pad_dac_data_3 (
    .pad (pad_dac_data[3]),
    .core(core_dac_data[3])
  );

  ifl_pad_out u_pad_dac_data_2 (
    .pad (pad_dac_data[2]),
    .core(core_dac_data[2])
  );

  ifl_pad_out u_pad_dac_data_1 (
    .pad (pad_dac_data[1]),
    .core(core_dac_data[1])
  );

  ifl_pad_out u_pad_dac_data_0 (
    .pad (pad_dac_data[0]),
    .core(core_dac_data[0])
  );

  ifl_pad_iovdd u_pad_west_iovdd_1 ();
  ifl_pad_iovss u_pad_west_iovss_1 ();

  // East edge, north to south
  ifl_pad_iovdd u_pad_east_iovdd_0 ();
  ifl_pad_iovss u_pad_east_iovss_0 ();

  ifl_pad_out u_pad_lo_clk (
    .pad (pad_lo_clk),
    .core(core_lo_clk)
  );

  ifl_pad_out u_pad_lo_data_11 (
    .pad (pad_lo_data[11]),
    .core(core_lo_data[11])
  );

  ifl_pad_out u_pad_lo_data_10 (
    .pad (pad_lo_data[10]),
    .core(core_lo_data[10])
  );

  ifl_pad_out u_pad_lo_data_9 (
    .pad (pad_lo_data[9]),
    .core(core_lo_data[9])
  );

  ifl_pad_out u_pad_lo_data_8 (
    .pad (pad_lo_data[8]),
    .core(core_lo_data[8])
  );

  ifl_pad_out u_pad_lo_data_7 (
    .pad (pad_lo_data[7]),
    .core(core_lo_data[7])
  );

  ifl_pad_out u_pad_lo_data_6 (
    .pad (pad_lo_data[6]),
    .core(core_lo_data[6])
  );

  ifl_pad_out u_pad_lo_data_5 (
    .pad (pad_lo_data[5]),
    .core(core_lo_data[5])
  );

  ifl_pad_out u_pad_lo_data_4 (
    .pad (pad_lo_data[4]),
    .core(core_lo_data[4])
  );

  ifl_pad_out u_pad_lo_data_3 (
    .pad (pad_lo_data[3]),
    .core(core_lo_data[3])
  );

  ifl_pad_out u_pad_lo_data_2 (
    .pad (pad_lo_data[2]),
    .core(core_lo_data[2])
  );

  ifl_pad_out u_pad_lo_data_1 (
    .pad (pad_lo_data[1]),
    .core(core_lo_data[1])
  );

  ifl_pad_out u_pad_lo_data_0 (
    .pad (pad_lo_data[0]),
    .core(core_lo_data[0])
  );

  ifl_pad_in u_pad_li_clk (
    .pad (pad_li_clk),
    .core(core_li_clk)
  );

  ifl_pad_in u_pad_li_data_11 (
    .pad (pad_li_data[11]),
    .core(core_li_data[11])
  );

  ifl_pad_in u_pad_li_data_10 (
    .pad (pad_li_data[10]),
    .core(core_li_data[10])
  );

  ifl_pad_in u_pad_li_data_9 (
    .pad (pad_li_data[9]),
    .core(core_li_data[9])
  );

  ifl_pad_in u_pad_li_data_8 (
    .pad (pad_li_data[8]),
    .core(core_li_data[8])
  );

  ifl_pad_in u_pad_li_data_7 (
    .pad (pad_li_data[7]),
    .core(core_li_data[7])
  );

  ifl_pad_in u_pad_li_data_6 (
    .pad (pad_li_data[6]),
    .core(core_li_data[6])
  );

  ifl_pad_in u_pad_li_data_5 (
    .pad (pad_li_data[5]),
    .core(core_li_data[5])
  );

  ifl_pad_in u_pad_li_data_4 (
    .pad (pad_li_data[4]),
    .core(core_li_data[4])
  );

  ifl_pad_in u_pad_li_data_3 (
    .pad (pad_li_data[3]),
    .core(core_li_data[3])
  );

  ifl_pad_in u_pad_li_data_2 (
    .pad (pad_li_data[2]),
    .core(core_li_data[2])
  );

  ifl_pad_in u_pad_li_data_1 (
    .pad (pad_li_data[1]),
    .core(core_li_data[1])
  );

  ifl_pad_in u_pad_li_data_0 (
    .pad (pad_li_data[0]),
    .core(core_li_data[0])
  );

  ifl_pad_iovdd u_pad_east_iovdd_1 ();
  ifl_pad_iovss u_pad_east_iovss_1 ();

  // North edge, west to east
  ifl_pad_vdd u_pad_north_vdd_0 ();
  ifl_pad_vss u_pad_north_vss_0 ();

  ifl_pad_in u_pad_spi_sclk (
    .pad (pad_spi_sclk),
    .core(core_spi_sclk)
  );

  ifl_pad_in u_pad_spi_cs_n (
    .pad (pad_spi_cs_n),
    .core(core_spi_cs_n)
  );

  ifl_pad_in u_pad_spi_mosi (
    .pad (pad_spi_mosi),
    .core(core_spi_mosi)
  );

  ifl_pad_out u_pad_spi_miso (
    .pad (pad_spi_miso),
    .core(core_spi_miso)
  );

  ifl_pad_in u_pad_clk_core (
    .pad (pad_clk_core),
    .core(core_clk_core)
  );

  ifl_pad_in u_pad_rst_n (
    .pad (pad_rst_n),
    .core(core_rst_n)
  );

  ifl_pad_out u_pad_irq (
    .pad (pad_irq),
    .core(core_irq)
  );

  ifl_pad_vdd u_pad_north_vdd_1 ();
  ifl_pad_vss u_pad_north_vss_1 ();

  // South edge, west to east
  ifl_pad_vdd u_pad_south_vdd_0 ();
  ifl_pad_vss u_pad_south_vss_0 ();
  ifl_pad_iovdd u_pad_south_iovdd_0 ();

  ifl_pad_out u_pad_vcxo_ctl (
    .pad (pad_vcxo_ctl),
    .core(core_vcxo_ctl)
  );

  ifl_pad_out u_pad_lock (
    .pad (pad_lock),
    .core(core_lock)
  );

  ifl_pad_in u_pad_test_mode (
    .pad (pad_test_mode),
    .core(core_test_mode)
  );

  ifl_pad_in u_pad_scan_en (
    .pad (pad_scan_en),
    .core(core_scan_en)
  );

  ifl_pad_iovss u_pad_south_iovss_0 ();
  ifl_pad_vdd u_pad_south_vdd_1 ();
  ifl_pad_vss u_pad_south_vss_1 ();

  // Core
  ifl_core u_core (
    .clk_core (core_clk_core),
    .rst_n    (core_rst_n),
    .test_mode(core_test_mode),
    .scan_en  (core_scan_en),
    .adc_clk  (core_adc_clk),
    .adc_frame(core_adc_frame),
    .adc_data (core_adc_data),
    .vcxo_clk (core_vcxo_clk),
    .dac_clk  (core_dac_clk),
    .dac_frame(core_dac_frame),
    .dac_data (core_dac_data),
    .lo_clk   (core_lo_clk),
    .lo_data  (core_lo_data),
    .li_clk   (core_li_clk),
    .li_data  (core_li_data),
    .spi_sclk (core_spi_sclk),
    .spi_cs_n (core_spi_cs_n),
    .spi_mosi (core_spi_mosi),
    .spi_miso (core_spi_miso),
    .irq      (core_irq),
    .vcxo_ctl (core_vcxo_ctl),
    .lock     (core_lock)
  );

endmodule
