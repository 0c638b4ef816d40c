// Load duty of the register groups that keep their clock

// Interrupt pin register
bind ifl_regs ifl_load_duty_counter #(
  .GROUP("interrupt pin register"),
  .BITS (1)
) u_load_duty_irq (
  .clk (clk),
  .load(1'b1)
);

// Destuffer byte register and sample assembly
bind ifl_destuffer ifl_load_duty_counter #(
  .GROUP("byte register and position"),
  .BITS (31)
) u_load_duty_byte (
  .clk (clk),
  .load(in_valid)
);

bind ifl_destuffer ifl_load_duty_counter #(
  .GROUP("sample assembly"),
  .BITS (24)
) u_load_duty_assembly (
  .clk (clk),
  .load(byte_valid && is_sample)
);

// Encoder parity and parity count
bind ifl_rs_encoder ifl_load_duty_counter #(
  .GROUP("parity register"),
  .BITS (128)
) u_load_duty_parity (
  .clk (clk),
  .load(in_valid | parity_active)
);

bind ifl_rs_encoder ifl_load_duty_counter #(
  .GROUP("parity count"),
  .BITS (5)
) u_load_duty_count (
  .clk (clk),
  .load((in_valid & in_cw_last) | parity_active)
);

// Egress read capture, the one capture register without a gate
// Only the low 24 of its 32 bits are ever read.
bind ifl_sram_tp256x32 ifl_load_duty_counter #(
  .GROUP ("read capture"),
  .BITS  (24),
  .ACTIVE(!GATED_CAPTURE)
) u_load_duty_capture (
  .clk (rd_clk),
  .load(read_pending)
);

// Interleaver and deinterleaver positions, word register and write address
bind ifl_interleaver ifl_load_duty_counter #(
  .GROUP("write position"),
  .BITS (12)
) u_load_duty_write (
  .clk (clk),
  .load(write_accept)
);

bind ifl_interleaver ifl_load_duty_counter #(
  .GROUP("read position"),
  .BITS (13)
) u_load_duty_read (
  .clk (clk),
  .load(write_done | read_run)
);

bind ifl_interleaver ifl_load_duty_counter #(
  .GROUP ("word register"),
  .BITS  (32),
  .ACTIVE(!DEINTERLEAVE)
) u_load_duty_pack (
  .clk (clk),
  .load(write_accept)
);

bind ifl_interleaver ifl_load_duty_counter #(
  .GROUP("write address"),
  .BITS (9)
) u_load_duty_address (
  .clk (clk),
  .load(write_accept & write_word_end)
);

// Framer frame fields and byte position
bind ifl_framer ifl_load_duty_counter #(
  .GROUP("frame fields"),
  .BITS (11)
) u_load_duty_fields (
  .clk (clk),
  .load(frame_start | ~(enable & fifo_ready))
);

bind ifl_framer ifl_load_duty_counter #(
  .GROUP("byte position"),
  .BITS (14)
) u_load_duty_position (
  .clk (clk),
  .load(advance)
);

// Frame sync window
bind ifl_frame_sync ifl_load_duty_counter #(
  .GROUP("recent bytes and word starts"),
  .BITS (63)
) u_load_duty_recent (
  .clk (clk),
  .load(in_valid)
);
