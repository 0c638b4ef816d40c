// Reference functions for the chip testbench

package ifl_tb_reference_pkg;

  localparam int FRAME_BYTES = 2040;
  localparam int CODEWORDS = 8;
  localparam int CODEWORD_BYTES = 255;
  localparam int DATA_BYTES = 239;
  localparam int PARITY_BYTES = 16;

  localparam logic [7:0] SYNC_WORD [8] = '{8'hB5, 8'h2C, 8'h6E, 8'h91, 8'h3A, 8'hD7, 8'h48, 8'hE3};

  localparam logic [7:0] JUSTIFY_543 = 8'h00;
  localparam logic [7:0] JUSTIFY_544 = 8'h0F;
  localparam logic [7:0] JUSTIFY_545 = 8'hF0;

  // Byte kinds of the frame layout
  typedef enum int {
    KIND_SYNC,
    KIND_JUSTIFY,
    KIND_TELEMETRY,
    KIND_FILL,
    KIND_SAMPLE,
    KIND_PARITY
  } byte_kind_t;

  localparam logic [23:0] SCRAMBLE_MULTIPLIER = 24'h9E3779;
  localparam logic [23:0] SCRAMBLE_MASK = 24'h5A5A5A;

  logic [7:0] gf_exp [512];
  logic [7:0] gf_log [256];
  bit tables_ready = 0;
  logic [23:0] scramble_inverse;

  // Build GF(2^8) tables for x^8+x^4+x^3+x^2+1
  function automatic void reference_init();
    logic [8:0] value;
    logic [23:0] inverse;
    if (tables_ready) begin
      return;
    end
    value = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_exp[i + 255] = value[7:0];
      gf_log[value[7:0]] = 8'(i);
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11D;
      end
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 8'd0;

    // Invert the scramble multiplier modulo 2^24 by Newton steps
    inverse = SCRAMBLE_MULTIPLIER;
    for (int step = 0; step < 6; step++) begin
      inverse = 24'(inverse * (24'd2 - 24'(SCRAMBLE_MULTIPLIER * inverse)));
    end
    scramble_inverse = inverse;
    tables_ready = 1;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) begin
      return 8'd0;
    end
    return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
  endfunction

  // Return the number of nonzero syndromes S0..S15 of one codeword
  function automatic int syndrome_weight(const ref logic [7:0] codeword [CODEWORD_BYTES]);
    int weight;
    logic [7:0] syndrome;
    logic [7:0] root;
    weight = 0;
    for (int i = 0; i < PARITY_BYTES; i++) begin
      root = gf_exp[i];
      syndrome = 8'd0;
      for (int d = 0; d < CODEWORD_BYTES; d++) begin
        syndrome = gf_mul(syndrome, root) ^ codeword[d];
      end
      if (syndrome != 0) begin
        weight++;
      end
    end
    return weight;
  endfunction

  // Classify data byte d of codeword c
  function automatic byte_kind_t byte_kind(int c, int d);
    int overhead;
    overhead = (c == 7) ? 31 : 34;
    if (d >= DATA_BYTES) begin
      return KIND_PARITY;
    end
    if (d == 0) begin
      return KIND_SYNC;
    end
    if (d > overhead) begin
      return KIND_SAMPLE;
    end
    if (d == 1 && c <= 2) begin
      return KIND_JUSTIFY;
    end
    if (d == 2 || d == 3) begin
      return KIND_TELEMETRY;
    end
    return KIND_FILL;
  endfunction

  function automatic logic [7:0] fill_byte(int d);
    return 8'h55 ^ 8'(d);
  endfunction

  // Sample slot of the first byte of a sample, or -1
  function automatic int sample_slot(int c, int d);
    int first;
    first = (c == 7) ? 32 : 35;
    if (byte_kind(c, d) != KIND_SAMPLE || ((d - first) % 3) != 0) begin
      return -1;
    end
    return 68 * c + (d - first) / 3;
  endfunction

  function automatic int samples_for_code(logic [7:0] code);
    case (code)
      JUSTIFY_543: return 543;
      JUSTIFY_544: return 544;
      JUSTIFY_545: return 545;
      default: return -1;
    endcase
  endfunction

  // Receiver's vote on the three justification copies
  // A tie between two codes or a distance over 2 fails the vote and gives 544 samples.
  function automatic int voted_samples(logic [7:0] copy0, logic [7:0] copy1, logic [7:0] copy2, output bit failed);
    logic [7:0] codes [3] = '{JUSTIFY_543, JUSTIFY_544, JUSTIFY_545};
    logic [7:0] voted;
    int distance [3];
    voted = (copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2);
    foreach (codes[k]) begin
      distance[k] = $countones(voted ^ codes[k]);
    end
    failed = 0;
    foreach (codes[k]) begin
      if (distance[k] <= 2 && distance[k] < distance[(k + 1) % 3] && distance[k] < distance[(k + 2) % 3]) begin
        return 543 + k;
      end
    end
    failed = 1;
    return 544;
  endfunction

  // Scrambled sample words carry their own index
  function automatic logic [23:0] scramble(logic [23:0] index);
    return 24'(index * SCRAMBLE_MULTIPLIER) ^ SCRAMBLE_MASK;
  endfunction

  function automatic logic [23:0] unscramble(logic [23:0] word);
    return 24'((word ^ SCRAMBLE_MASK) * scramble_inverse);
  endfunction

endpackage
