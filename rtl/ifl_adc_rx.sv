// ADC double data rate receiver

module ifl_adc_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] adc_data,
  input  logic        adc_frame,
  input  logic        fifo_ready,
  output logic        wr_en,
  output logic [23:0] wr_data,
  output logic        frame_error
);

  // Thirteen stages keep the data at least 2.3 ns behind the clock at the
  // fast corner, where a stage of the routed layout gives 0.233 ns.
  localparam int DELAY_STAGES = 13;

  logic [11:0] data_delayed;
  logic        frame_delayed;

  logic [11:0] i_fall;
  logic        frame_fall;
  logic [11:0] i_held;
  logic        frame_i_held;
  logic [11:0] q_rise;
  logic        frame_q_rise;
  logic        sample_valid;

  // Delay data and frame inputs
  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_data_delay
    ifl_delay_line #(
      .STAGES(DELAY_STAGES)
    ) u_delay (
      .a(adc_data[bit_index]),
      .y(data_delayed[bit_index])
    );
  end

  ifl_delay_line #(
    .STAGES(DELAY_STAGES)
  ) u_frame_delay (
    .a(adc_frame),
    .y(frame_delayed)
  );

  // Capture the I half launched at the rising edge
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_fall     <= 12'd0;
      frame_fall <= 1'b0;
    end else begin
      i_fall     <= data_delayed;
      frame_fall <= frame_delayed;
    end
  end

  // Capture the Q half and pair it with the I half before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rise       <= 12'd0;
      frame_q_rise <= 1'b0;
      i_held       <= 12'd0;
      frame_i_held <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      q_rise       <= data_delayed;
      frame_q_rise <= frame_delayed;
      i_held       <= i_fall;
      frame_i_held <= frame_fall;
      sample_valid <= 1'b1;
    end
  end

  // Check the frame signal of each sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= sample_valid & (~frame_i_held | frame_q_rise);
    end
  end

  assign wr_en   = sample_valid & fifo_ready;
  assign wr_data = {q_rise, i_held};

endmodule
