// Register file and interrupt

module ifl_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable = 1'b0,

  input  logic         reg_write,
  input  logic [6:0]   reg_address,
  input  logic [15:0]  reg_write_data,
  output logic [15:0]  reg_read_data,

  output logic         uplink_enable,
  output logic         downlink_enable,
  output logic         loop_enable,
  output logic [4:0]   domain_reset,
  output logic [3:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic [3:0]   dwell_shift,
  output logic [127:0] tx_telemetry,

  input  logic         locked,
  input  logic         hunting,
  input  logic         ingress_ready,
  input  logic         egress_ready,
  input  logic [4:0]   bit_offset,
  input  logic [8:0]   ingress_fill,
  input  logic [8:0]   egress_fill,
  input  logic [9:0]   tx_samples,
  input  logic [9:0]   rx_samples,
  input  logic [127:0] rx_telemetry,
  input  logic [15:0]  loop_integrator,

  input  logic         tx_frame,
  input  logic         rx_frame,
  input  logic         codeword_done,
  input  logic [3:0]   codeword_errors,
  input  logic         codeword_uncorrectable,
  input  logic         sync_error,
  input  logic [7:0]   irq_events,

  output logic         irq
);

  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_VERSION         = 7'h01;
  localparam logic [6:0] ADDR_CONTROL         = 7'h02;
  localparam logic [6:0] ADDR_RESET           = 7'h03;
  localparam logic [6:0] ADDR_STATUS          = 7'h04;
  localparam logic [6:0] ADDR_IRQ_STATUS      = 7'h05;
  localparam logic [6:0] ADDR_IRQ_ENABLE      = 7'h06;
  localparam logic [6:0] ADDR_INGRESS_FILL    = 7'h07;
  localparam logic [6:0] ADDR_EGRESS_FILL     = 7'h08;
  localparam logic [6:0] ADDR_CORRECTED       = 7'h09;
  localparam logic [6:0] ADDR_UNCORRECTABLE   = 7'h0A;
  localparam logic [6:0] ADDR_SYNC_ERRORS     = 7'h0B;
  localparam logic [6:0] ADDR_TX_FRAMES       = 7'h0C;
  localparam logic [6:0] ADDR_RX_FRAMES       = 7'h0D;
  localparam logic [6:0] ADDR_JUSTIFICATION   = 7'h0E;
  localparam logic [6:0] ADDR_LOOP_GAIN       = 7'h0F;
  localparam logic [6:0] ADDR_LOOP_INTEGRATOR = 7'h20;

  localparam logic [15:0] CHIP_ID      = 16'h4D49;
  localparam logic [15:0] CHIP_VERSION = 16'h0100;

  logic [2:0]       control;
  logic [4:0]       reset_bits;
  logic [7:0]       irq_status;
  logic [7:0]       irq_enable;
  logic [15:0]      corrected_count;
  logic [15:0]      uncorrectable_count;
  logic [15:0]      sync_error_count;
  logic [15:0]      tx_frame_count;
  logic [15:0]      rx_frame_count;
  logic [3:0]       kp_gain;
  logic [3:0]       ki_gain;
  logic [3:0]       dwell_gain;
  logic [7:0][15:0] tx_telemetry_regs;

  logic             write_control;
  logic             write_reset;
  logic             write_irq_status;
  logic             write_irq_enable;
  logic             write_corrected;
  logic             write_uncorrectable;
  logic             write_sync_errors;
  logic             write_loop_gain;
  logic             write_telemetry;
  logic [16:0]      corrected_sum;
  logic [1:0]       tx_code;
  logic [1:0]       rx_code;

  logic             settings_load;
  logic             irq_status_load;
  logic             counter_load;
  logic             settings_clock;
  logic             telemetry_clock;
  logic             irq_status_clock;
  logic             counter_clock;

  // Decode the write address
  assign write_control       = reg_write & (reg_address == ADDR_CONTROL);
  assign write_reset         = reg_write & (reg_address == ADDR_RESET);
  assign write_irq_status    = reg_write & (reg_address == ADDR_IRQ_STATUS);
  assign write_irq_enable    = reg_write & (reg_address == ADDR_IRQ_ENABLE);
  assign write_corrected     = reg_write & (reg_address == ADDR_CORRECTED);
  assign write_uncorrectable = reg_write & (reg_address == ADDR_UNCORRECTABLE);
  assign write_sync_errors   = reg_write & (reg_address == ADDR_SYNC_ERRORS);
  assign write_loop_gain     = reg_write & (reg_address == ADDR_LOOP_GAIN);
  assign write_telemetry     = reg_write & (reg_address[6:3] == 4'b0010);

  // Clock each register group only in the cycles that can load it
  // A gate shared by several registers opens for any of their loads, and each register keeps its own condition.
  // Each gate also opens while the reset is asserted, because a simulation that starts in reset has no reset edge
  // and would load the reset values only at a clock edge.
  assign settings_load   = write_control | write_reset | write_irq_enable | write_loop_gain;
  assign irq_status_load = write_irq_status | (|irq_events);
  assign counter_load    = write_corrected | write_uncorrectable | write_sync_errors | codeword_done | sync_error |
                           tx_frame | rx_frame;

  ifl_clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (settings_load | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (settings_clock)
  );

  ifl_clock_gate u_telemetry_gate (
    .clk        (clk),
    .enable     (write_telemetry | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (telemetry_clock)
  );

  ifl_clock_gate u_irq_status_gate (
    .clk        (clk),
    .enable     (irq_status_load | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (irq_status_clock)
  );

  ifl_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_load | ~rst_n),
    .test_enable(test_enable),
    .clk_gated  (counter_clock)
  );

  // Control, reset and gain registers
  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      control    <= 3'b111;
      reset_bits <= '0;
      irq_enable <= '0;
      kp_gain    <= 4'd6;
      ki_gain    <= 4'd14;
      dwell_gain <= 4'd15;
    end else begin
      if (write_control) begin
        control <= reg_write_data[2:0];
      end
      if (write_reset) begin
        reset_bits <= reg_write_data[4:0];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_write_data[7:0];
      end
      if (write_loop_gain) begin
        kp_gain <= reg_write_data[3:0];
        ki_gain <= reg_write_data[11:8];
        dwell_gain <= reg_write_data[15:12];
      end
    end
  end

  // Telemetry to send
  always_ff @(posedge telemetry_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_telemetry_regs <= '0;
    end else begin
      tx_telemetry_regs[reg_address[2:0]] <= reg_write_data;
    end
  end

  // Set interrupt bits on events, clear on a written 1
  // A new event wins over a clear of the same bit.
  always_ff @(posedge irq_status_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if (write_irq_status) begin
      irq_status <= (irq_status & ~reg_write_data[7:0]) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  // Drive the interrupt pin from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Count corrected bytes, saturating
  // A write clears the counter and wins over an increment in the same cycle.
  assign corrected_sum = {1'b0, corrected_count} + {13'd0, codeword_errors};

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else if (write_corrected) begin
      corrected_count <= '0;
    end else if (codeword_done & ~codeword_uncorrectable) begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
    end
  end

  // Count uncorrectable codewords and damaged sync words, saturating
  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      uncorrectable_count <= '0;
    end else if (write_uncorrectable) begin
      uncorrectable_count <= '0;
    end else if (codeword_done & codeword_uncorrectable & (uncorrectable_count != 16'hFFFF)) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      sync_error_count <= '0;
    end else if (write_sync_errors) begin
      sync_error_count <= '0;
    end else if (sync_error & (sync_error_count != 16'hFFFF)) begin
      sync_error_count <= sync_error_count + 16'd1;
    end
  end

  // Count frames sent and received, wrapping
  always_ff @(posedge counter_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame_count <= '0;
      rx_frame_count <= '0;
    end else begin
      if (tx_frame) begin
        tx_frame_count <= tx_frame_count + 16'd1;
      end
      if (rx_frame) begin
        rx_frame_count <= rx_frame_count + 16'd1;
      end
    end
  end

  // Code the sample counts of the last frames
  assign tx_code = (tx_samples == 10'd543) ? 2'd0 : (tx_samples == 10'd545) ? 2'd2 : 2'd1;
  assign rx_code = (rx_samples == 10'd543) ? 2'd0 : (rx_samples == 10'd545) ? 2'd2 : 2'd1;

  // Select the register read
  always_comb begin
    reg_read_data = '0;
    if (reg_address[6:4] == 3'b001) begin
      if (reg_address[3]) begin
        reg_read_data = rx_telemetry[16*reg_address[2:0] +: 16];
      end else begin
        reg_read_data = tx_telemetry_regs[reg_address[2:0]];
      end
    end else begin
      case (reg_address)
        ADDR_ID:              reg_read_data = CHIP_ID;
        ADDR_VERSION:         reg_read_data = CHIP_VERSION;
        ADDR_CONTROL:         reg_read_data = {13'd0, control};
        ADDR_RESET:           reg_read_data = {11'd0, reset_bits};
        ADDR_STATUS:          reg_read_data = {3'd0, bit_offset, 4'd0, egress_ready, ingress_ready, hunting, locked};
        ADDR_IRQ_STATUS:      reg_read_data = {8'd0, irq_status};
        ADDR_IRQ_ENABLE:      reg_read_data = {8'd0, irq_enable};
        ADDR_INGRESS_FILL:    reg_read_data = {7'd0, ingress_fill};
        ADDR_EGRESS_FILL:     reg_read_data = {7'd0, egress_fill};
        ADDR_CORRECTED:       reg_read_data = corrected_count;
        ADDR_UNCORRECTABLE:   reg_read_data = uncorrectable_count;
        ADDR_SYNC_ERRORS:     reg_read_data = sync_error_count;
        ADDR_TX_FRAMES:       reg_read_data = tx_frame_count;
        ADDR_RX_FRAMES:       reg_read_data = rx_frame_count;
        ADDR_JUSTIFICATION:   reg_read_data = {6'd0, rx_code, 6'd0, tx_code};
        ADDR_LOOP_GAIN:       reg_read_data = {dwell_gain, ki_gain, 4'd0, kp_gain};
        ADDR_LOOP_INTEGRATOR: reg_read_data = loop_integrator;
        default:              reg_read_data = '0;
      endcase
    end
  end

  // Drive the control outputs
  assign uplink_enable   = control[0];
  assign downlink_enable = control[1];
  assign loop_enable     = control[2];
  assign domain_reset    = reset_bits;
  assign kp_shift        = kp_gain;
  assign ki_shift        = ki_gain;
  assign dwell_shift     = dwell_gain;
  assign tx_telemetry    = tx_telemetry_regs;

endmodule
