// Clocks and domain resets

module ifl_clock_reset (
  input  logic       clk_core,
  input  logic       li_clk_pad,
  input  logic       adc_clk_pad,
  input  logic       vcxo_clk_pad,
  input  logic       spi_sclk_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic [4:0] domain_reset,

  output logic       clk_li,
  output logic       clk_adc,
  output logic       clk_vcxo,
  output logic       clk_spi,

  output logic       rst_n_core,
  output logic       rst_n_up,
  output logic       rst_n_down,
  output logic       rst_n_li,
  output logic       rst_n_adc,
  output logic       rst_n_vcxo
);

  logic [4:0] reset_request;
  logic       up_rst_n_in;
  logic       down_rst_n_in;
  logic       li_rst_n_in;
  logic       adc_rst_n_in;
  logic       vcxo_rst_n_in;

  // Select the core clock pin for every domain in test mode
  ifl_clock_mux u_li_clk_mux (
    .clk_func (li_clk_pad),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_li)
  );

  ifl_clock_mux u_adc_clk_mux (
    .clk_func (adc_clk_pad),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_adc)
  );

  ifl_clock_mux u_vcxo_clk_mux (
    .clk_func (vcxo_clk_pad),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_vcxo)
  );

  ifl_clock_mux u_spi_clk_mux (
    .clk_func (spi_sclk_pad),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_spi)
  );

  // Combine the pin with the RESET register bits
  // The bits come straight from registers, so the AND cannot glitch. They are
  // masked in test mode, because a shifted pattern in the RESET register must
  // not clear a domain while the chains shift.
  assign reset_request = domain_reset & {5{~test_mode}};

  assign up_rst_n_in   = rst_n_pad & ~reset_request[0];
  assign down_rst_n_in = rst_n_pad & ~reset_request[1];
  assign li_rst_n_in   = rst_n_pad & ~reset_request[2];
  assign adc_rst_n_in  = rst_n_pad & ~reset_request[3];
  assign vcxo_rst_n_in = rst_n_pad & ~reset_request[4];

  // Release each domain reset in step with its clock
  ifl_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(rst_n_core)
  );

  ifl_reset_sync u_uplink_reset (
    .clk      (clk_core),
    .rst_n_in (up_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_up)
  );

  ifl_reset_sync u_downlink_reset (
    .clk      (clk_core),
    .rst_n_in (down_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_down)
  );

  ifl_reset_sync u_line_in_reset (
    .clk      (clk_li),
    .rst_n_in (li_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_li)
  );

  ifl_reset_sync u_adc_reset (
    .clk      (clk_adc),
    .rst_n_in (adc_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_adc)
  );

  ifl_reset_sync u_vcxo_reset (
    .clk      (clk_vcxo),
    .rst_n_in (vcxo_rst_n_in),
    .test_mode(test_mode),
    .rst_n_out(rst_n_vcxo)
  );

endmodule
