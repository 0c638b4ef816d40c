// Line-out gearbox and double data rate transmitter

module ifl_lo_tx (
  input  logic        clk_core,
  input  logic        rst_n_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [7:0]  in_byte,
  input  logic        in_sof,
  output logic        frame_phase_ok,
  output logic        clk_lo_out,
  output logic [11:0] lo_data,
  output logic        lo_clk
);

  logic [2:0]  divider_phase;
  logic        divider_late;
  logic        clk_lo_divided;
  logic        clk_lo;

  logic [23:0] word;
  logic [11:0] rise_half;
  logic [11:0] fall_half;

  // Rotate the divider phase. Bit 0 is high in the first core cycle of
  // every line-out cycle.
  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      divider_phase <= 3'b100;
    end else begin
      divider_phase <= {divider_phase[1:0], divider_phase[2]};
    end
  end

  // Stretch the high phase by half a core cycle for a 50% duty cycle
  always_ff @(negedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      divider_late <= 1'b0;
    end else begin
      divider_late <= divider_phase[0];
    end
  end

  ifl_clock_or u_divider_or (
    .a(divider_phase[0]),
    .b(divider_late),
    .y(clk_lo_divided)
  );

  ifl_clock_mux u_test_mux (
    .clk_func (clk_lo_divided),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (clk_lo)
  );

  assign clk_lo_out = clk_lo;

  // Allow a frame start in the phase that brings its first byte to lane 0.
  // The framer byte register, the interleaver packing register and its
  // residency of 2043 cycles load that byte into lane 0 2045 edges after
  // the start edge, which is two phases on.
  assign frame_phase_ok = divider_phase[0];

  // Load each byte into its lane of the word register. Lane 0 loads at a
  // line-out rising edge, so a frame starts on a rising-edge word.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      word <= 24'd0;
    end else begin
      if (divider_phase[2]) begin
        word[7:0] <= in_valid ? in_byte : 8'd0;
      end
      if (divider_phase[0]) begin
        word[15:8] <= in_valid ? in_byte : 8'd0;
      end
      if (divider_phase[1]) begin
        word[23:16] <= in_valid ? in_byte : 8'd0;
      end
    end
  end

  // Hold bits 11:0 for the rising half, taken at the falling edge before it
  always_ff @(negedge clk_lo or negedge rst_n) begin
    if (!rst_n) begin
      rise_half <= 12'd0;
    end else begin
      rise_half <= word[11:0];
    end
  end

  // Hold bits 23:12 for the falling half
  always_ff @(posedge clk_lo or negedge rst_n) begin
    if (!rst_n) begin
      fall_half <= 12'd0;
    end else begin
      fall_half <= word[23:12];
    end
  end

  // Drive data and forwarded clock through matching output multiplexers
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_data_out
    ifl_ddr_out u_ddr (
      .clk   (clk_lo),
      .d_rise(rise_half[bit_index]),
      .d_fall(fall_half[bit_index]),
      .q     (lo_data[bit_index])
    );
  end

  ifl_ddr_out u_clock_out (
    .clk   (clk_lo),
    .d_rise(1'b1),
    .d_fall(1'b0),
    .q     (lo_clk)
  );

`ifndef SYNTHESIS
  // Check that each frame's first byte reaches lane 0
  assert property (@(posedge clk_core) disable iff (!rst_n)
    (in_valid & in_sof) |-> divider_phase[2])
    else $error("frame start outside lane 0");
`endif

endmodule
