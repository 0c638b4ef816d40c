// DAC transmitter

module ifl_dac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_ready,
  input  logic        fifo_empty,
  input  logic [8:0]  fifo_fill,
  output logic        rd_en,
  input  logic [23:0] rd_data,
  input  logic        rd_valid,
  output logic [11:0] dac_data,
  output logic        dac_frame,
  output logic        dac_clk
);

  localparam logic [8:0] HALF_FILL = 9'd128;

  logic        running;
  logic [23:0] sample;
  logic [11:0] i_half;
  logic [11:0] q_half;
  logic        frame_high;

  // Start at half fill, stop when not ready or empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!fifo_ready) begin
      running <= 1'b0;
    end else if (!running && (fifo_fill >= HALF_FILL)) begin
      running <= 1'b1;
    end else if (running && fifo_empty) begin
      running <= 1'b0;
    end
  end

  // Request a sample in every running cycle, also from an empty FIFO
  // The FIFO takes no word then and flags the underflow, which sets EGRESS_XRUN.
  assign rd_en = running && fifo_ready;

  // Hold zero whenever no new sample arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (fifo_ready && rd_valid) begin
      sample <= rd_data;
    end else begin
      sample <= '0;
    end
  end

  // Load the I half on the falling edge for the next high phase
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_half <= '0;
      frame_high <= 1'b0;
    end else begin
      i_half <= sample[11:0];
      frame_high <= 1'b1;
    end
  end

  // Load the Q half on the rising edge for the next low phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_half <= '0;
    end else begin
      q_half <= sample[23:12];
    end
  end

  // Drive the pads through the clock-selected multiplexers
  for (genvar b = 0; b < 12; b++) begin : g_data
    ifl_ddr_out u_data_out (
      .clk   (clk),
      .d_rise(i_half[b]),
      .d_fall(q_half[b]),
      .q     (dac_data[b])
    );
  end

  ifl_ddr_out u_frame_out (
    .clk   (clk),
    .d_rise(frame_high),
    .d_fall(1'b0),
    .q     (dac_frame)
  );

  ifl_ddr_out u_clock_out (
    .clk   (clk),
    .d_rise(1'b1),
    .d_fall(1'b0),
    .q     (dac_clk)
  );

endmodule
