// Frame synchronizer

module ifl_frame_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_word_start,
  output logic       slip,
  output logic       locked,
  output logic       hunting,
  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_sof,
  output logic       sync_errors_tick,
  output logic       lock_lost,
  output logic       lock_gained
);

  localparam logic [10:0] LAST_POSITION = 11'd2039;
  localparam logic [10:0] SYNC_END = 11'd7;
  localparam logic [12:0] SLIP_BYTES = 13'd4088;
  localparam logic [3:0]  TOLERANCE = 4'd2;
  localparam logic [1:0]  MISS_LIMIT = 2'd3;

  // Sync word, line byte k in bits 8k+7:8k
  localparam logic [63:0] SYNC_WORD = 64'hE348_D73A_916E_2CB5;

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    LOCK
  } state_t;

  state_t      state;
  logic [55:0] recent_bytes;
  logic [6:0]  recent_starts;
  logic [63:0] window;
  logic [7:0]  mismatch;
  logic [3:0]  wrong_bytes;
  logic        exact;
  logic        near;
  logic [10:0] position;
  logic        at_sync_end;
  logic [12:0] hunt_count;
  logic [1:0]  misses;
  logic        passing;
  logic        frame_start;

  // Keep the last seven bytes and their word-start flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_bytes <= '0;
      recent_starts <= '0;
    end else if (in_valid) begin
      recent_bytes <= {in_byte, recent_bytes[55:8]};
      recent_starts <= {in_word_start, recent_starts[6:1]};
    end
  end

  // Compare the window ending at this byte with the sync word
  assign window = {in_byte, recent_bytes};

  always_comb begin
    wrong_bytes = '0;
    for (int k = 0; k < 8; k++) begin
      mismatch[k] = window[8*k +: 8] != SYNC_WORD[8*k +: 8];
      wrong_bytes = wrong_bytes + {3'b000, mismatch[k]};
    end
  end

  assign exact = (mismatch == 8'h00);
  assign near = (wrong_bytes <= TOLERANCE);
  assign at_sync_end = (position == SYNC_END);

  // Hunt, check and track the frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HUNT;
      position <= '0;
      hunt_count <= '0;
      misses <= '0;
      slip <= 1'b0;
      sync_errors_tick <= 1'b0;
      lock_lost <= 1'b0;
      lock_gained <= 1'b0;
    end else begin
      slip <= 1'b0;
      sync_errors_tick <= 1'b0;
      lock_lost <= 1'b0;
      lock_gained <= 1'b0;
      if (in_valid) begin
        position <= (position == LAST_POSITION) ? '0 : position + 11'd1;
      end
      case (state)
        HUNT: begin
          if (in_valid && exact && recent_starts[0]) begin
            state <= CHECK;
            position <= SYNC_END + 11'd1;
            hunt_count <= '0;
          end else if (in_valid && (hunt_count == SLIP_BYTES - 13'd1)) begin
            slip <= 1'b1;
            hunt_count <= '0;
          end else if (in_valid) begin
            hunt_count <= hunt_count + 13'd1;
          end
        end
        CHECK: begin
          if (in_valid && at_sync_end && exact) begin
            state <= LOCK;
            misses <= '0;
            lock_gained <= 1'b1;
          end else if (in_valid && at_sync_end) begin
            state <= HUNT;
          end
        end
        LOCK: begin
          if (in_valid && at_sync_end && near) begin
            misses <= '0;
            sync_errors_tick <= !exact;
          end else if (in_valid && at_sync_end && (misses == MISS_LIMIT)) begin
            state <= HUNT;
            misses <= '0;
            lock_lost <= 1'b1;
          end else if (in_valid && at_sync_end) begin
            misses <= misses + 2'd1;
          end
        end
        default: begin
          state <= HUNT;
          hunt_count <= '0;
          misses <= '0;
        end
      endcase
    end
  end

  // Pass whole frames while locked
  assign frame_start = (state == LOCK) && (position == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passing <= 1'b0;
    end else if (state != LOCK) begin
      passing <= 1'b0;
    end else if (in_valid && frame_start) begin
      passing <= 1'b1;
    end
  end

  assign out_valid = in_valid && (state == LOCK) && (passing || frame_start);
  assign out_byte = in_byte;
  assign out_sof = in_valid && frame_start;
  assign locked = (state == LOCK);
  assign hunting = (state == HUNT);

endmodule
