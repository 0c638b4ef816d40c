// Syndrome mutant miter

module syndrome_miter
  import ifl_rs_gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_sof,
  input  logic       in_cw_start
);

  // Difference that the inverted bit has built up in syndrome 6 after p bytes
  // Each byte multiplies it by alpha^6 and inverts bit 6 again. After 255 bytes the sum of alpha^6k over a whole
  // period is zero.
  function automatic logic [255:0][7:0] difference_table();
    logic [255:0][7:0] differences;
    differences[0] = 8'h00;
    for (int p = 1; p < 256; p++) begin
      differences[p] = gf_mul(differences[p - 1], gf_alpha_power(6)) ^ 8'h40;
    end
    return differences;
  endfunction

  localparam logic [255:0][7:0] DIFFERENCE = difference_table();

  logic             started = 1'b0;
  logic             syndrome_valid [2];
  logic             syndrome_sof [2];
  logic [15:0][7:0] syndrome [2];

  ifl_rs_syndrome original (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_byte       (in_byte),
    .in_sof        (in_sof),
    .in_cw_start   (in_cw_start),
    .syndrome_valid(syndrome_valid[0]),
    .syndrome_sof  (syndrome_sof[0]),
    .syndrome      (syndrome[0])
  );

  ifl_rs_syndrome_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_byte       (in_byte),
    .in_sof        (in_sof),
    .in_cw_start   (in_cw_start),
    .syndrome_valid(syndrome_valid[1]),
    .syndrome_sof  (syndrome_sof[1]),
    .syndrome      (syndrome[1])
  );

  // Start both copies in reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Outputs equal whenever the solver takes them
  // The decoder loads the syndromes only on syndrome_valid, so the miter compares them only then.
  always_comb begin
    assert (syndrome_valid[0] == syndrome_valid[1]);
    assert (syndrome_sof[0] == syndrome_sof[1]);
    if (syndrome_valid[0]) begin
      assert (syndrome[0] == syndrome[1]);
    end
  end

  // Strengthen the induction with the state of both copies
  always_comb begin
    assert (original.position == mutant.position);
    assert (original.collecting == mutant.collecting);
    for (int i = 0; i < 16; i++) begin
      if (i != 6) begin
        assert (syndrome[0][i] == syndrome[1][i]);
      end
    end
    if (original.collecting) begin
      assert (original.position >= 8'd1 && original.position <= 8'd254);
      assert ((syndrome[0][6] ^ syndrome[1][6]) == DIFFERENCE[original.position]);
    end
  end

endmodule
