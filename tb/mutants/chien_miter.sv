// Chien search mutant miter

module chien_miter
  import ifl_rs_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            start_sof,
  input  logic [8:0][7:0] lambda,
  input  logic [4:0]      locator_length,
  input  logic [7:0][7:0] omega
);

  logic       started = 1'b0;
  logic       busy [2];
  logic [7:0] error_value [2];
  logic       error_first [2];
  logic       error_sof [2];
  logic       error_data [2];
  logic       error_last_data [2];
  logic [3:0] error_count [2];
  logic       uncorrectable [2];

  ifl_rs_chien_forney original (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_sof      (start_sof),
    .lambda         (lambda),
    .locator_length (locator_length),
    .omega          (omega),
    .busy           (busy[0]),
    .error_value    (error_value[0]),
    .error_first    (error_first[0]),
    .error_sof      (error_sof[0]),
    .error_data     (error_data[0]),
    .error_last_data(error_last_data[0]),
    .error_count    (error_count[0]),
    .uncorrectable  (uncorrectable[0])
  );

  ifl_rs_chien_forney_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .start_sof      (start_sof),
    .lambda         (lambda),
    .locator_length (locator_length),
    .omega          (omega),
    .busy           (busy[1]),
    .error_value    (error_value[1]),
    .error_first    (error_first[1]),
    .error_sof      (error_sof[1]),
    .error_data     (error_data[1]),
    .error_last_data(error_last_data[1]),
    .error_count    (error_count[1]),
    .uncorrectable  (uncorrectable[1])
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

  // Outputs equal in every cycle
  always_comb begin
    assert (busy[0] == busy[1]);
    assert (error_value[0] == error_value[1]);
    assert (error_first[0] == error_first[1]);
    assert (error_sof[0] == error_sof[1]);
    assert (error_data[0] == error_data[1]);
    assert (error_last_data[0] == error_last_data[1]);
    assert (error_count[0] == error_count[1]);
    assert (uncorrectable[0] == uncorrectable[1]);
  end

  // Strengthen the induction with the state of both copies
  // The correction terms and what the pipeline derives from them may differ only while the stage that holds them
  // is not valid. Every other register is the same.
  always_comb begin
    assert (original.count_term == mutant.count_term);
    assert (original.omega_hold == mutant.omega_hold);
    assert (original.count_active == mutant.count_active);
    assert (original.count_position == mutant.count_position);
    assert (original.root_count == mutant.root_count);
    assert (original.degree_hold == mutant.degree_hold);
    assert (original.lambda_zero_hold == mutant.lambda_zero_hold);
    assert (original.length_mismatch_hold == mutant.length_mismatch_hold);
    assert (original.sof_hold == mutant.sof_hold);
    assert (original.output_active == mutant.output_active);
    assert (original.output_position == mutant.output_position);
    assert (original.output_sof == mutant.output_sof);
    assert (original.stage1_valid == mutant.stage1_valid);
    assert (original.stage1_first == mutant.stage1_first);
    assert (original.stage1_data == mutant.stage1_data);
    assert (original.stage1_last == mutant.stage1_last);
    assert (original.stage1_sof == mutant.stage1_sof);
    assert (original.stage1_correct == mutant.stage1_correct);
    assert (original.stage2_valid == mutant.stage2_valid);
    assert (original.stage2_first == mutant.stage2_first);
    assert (original.stage2_data == mutant.stage2_data);
    assert (original.stage2_last == mutant.stage2_last);
    assert (original.stage2_sof == mutant.stage2_sof);
    assert (original.stage2_correct == mutant.stage2_correct);
    assert (original.stage2_root == mutant.stage2_root);
    assert (original.stage3_valid == mutant.stage3_valid);
    assert (original.stage3_first == mutant.stage3_first);
    assert (original.stage3_data == mutant.stage3_data);
    assert (original.stage3_last == mutant.stage3_last);
    assert (original.stage3_sof == mutant.stage3_sof);
    assert (original.stage3_correct == mutant.stage3_correct);
    assert (original.stage3_root == mutant.stage3_root);
    assert (original.stage4_valid == mutant.stage4_valid);
    if (original.output_active) begin
      assert (original.lambda_term == mutant.lambda_term);
      assert (original.omega_term == mutant.omega_term);
    end
    if (original.stage1_valid) begin
      assert (original.stage1_even == mutant.stage1_even);
      assert (original.stage1_odd == mutant.stage1_odd);
      assert (original.stage1_omega == mutant.stage1_omega);
    end
    if (original.stage2_valid) begin
      assert (original.stage2_omega == mutant.stage2_omega);
      assert (original.stage2_power6 == mutant.stage2_power6);
      assert (original.stage2_power24 == mutant.stage2_power24);
      assert (original.stage2_power96 == mutant.stage2_power96);
      assert (original.stage2_power128 == mutant.stage2_power128);
    end
    if (original.stage3_valid) begin
      assert (original.stage3_omega == mutant.stage3_omega);
      assert (original.stage3_inverse == mutant.stage3_inverse);
    end
  end

endmodule
