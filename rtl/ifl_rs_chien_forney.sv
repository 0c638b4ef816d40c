// Reed-Solomon Chien search and Forney error values

module ifl_rs_chien_forney
  import ifl_rs_gf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            start_sof,
  input  logic [8:0][7:0] lambda,
  input  logic [4:0]      locator_length,
  input  logic [7:0][7:0] omega,
  output logic            busy,
  output logic [7:0]      error_value,
  output logic            error_first,
  output logic            error_sof,
  output logic            error_data,
  output logic            error_last_data,
  output logic [3:0]      error_count,
  output logic            uncorrectable
);

  localparam logic [7:0] LAST_POSITION = 8'd254;
  localparam logic [7:0] LAST_DATA_POSITION = 8'd238;

  // Count pass state
  logic [7:0] count_term [9];
  logic [7:0] omega_hold [8];
  logic       count_active;
  logic [7:0] count_position;
  logic [3:0] root_count;
  logic [3:0] degree_hold;
  logic       lambda_zero_hold;
  logic       length_mismatch_hold;
  logic       sof_hold;
  logic [7:0] count_sum;
  logic       count_root;
  logic [3:0] roots_total;
  logic       count_finish;
  logic [3:0] degree;
  logic       lambda_zero;

  // Correction pass state
  logic [7:0] lambda_term [9];
  logic [7:0] omega_term [8];
  logic       output_active;
  logic [7:0] output_position;
  logic       output_sof;

  // Correction pipeline
  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_data;
  logic       stage1_last;
  logic       stage1_sof;
  logic       stage1_correct;
  logic [7:0] stage1_even;
  logic [7:0] stage1_odd;
  logic [7:0] stage1_omega;
  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_data;
  logic       stage2_last;
  logic       stage2_sof;
  logic       stage2_correct;
  logic       stage2_root;
  logic [7:0] stage2_omega;
  logic [7:0] stage2_power6;
  logic [7:0] stage2_power24;
  logic [7:0] stage2_power96;
  logic [7:0] stage2_power128;
  logic       stage3_valid;
  logic       stage3_first;
  logic       stage3_data;
  logic       stage3_last;
  logic       stage3_sof;
  logic       stage3_correct;
  logic       stage3_root;
  logic [7:0] stage3_omega;
  logic [7:0] stage3_inverse;
  logic       stage4_valid;

  logic [7:0] odd_power2;
  logic [7:0] odd_power4;
  logic [7:0] odd_power8;
  logic [7:0] odd_power16;
  logic [7:0] odd_power32;
  logic [7:0] odd_power64;
  logic [7:0] even_sum;
  logic [7:0] odd_sum;
  logic [7:0] omega_sum;

  // Find the locator degree
  always_comb begin
    degree = 4'd0;
    lambda_zero = 1'b1;
    for (int k = 0; k < 9; k++) begin
      if (lambda[k] != 8'h00) begin
        degree = 4'(k);
        lambda_zero = 1'b0;
      end
    end
  end

  // Count the roots in a first pass, so that an uncorrectable codeword is known
  // before its first byte leaves and can pass unchanged. A codeword is
  // correctable only where the locator's degree equals the solver's length L
  // and the locator has that many roots.
  always_comb begin
    count_sum = '0;
    for (int k = 0; k < 9; k++) begin
      count_sum = count_sum ^ count_term[k];
    end
  end

  assign count_root = (count_sum == 8'h00);
  assign count_finish = count_active & (count_position == LAST_POSITION);
  assign roots_total = (root_count == 4'd15) ? 4'd15 : root_count + 4'(count_root);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_active         <= 1'b0;
      count_position       <= '0;
      root_count           <= '0;
      degree_hold          <= '0;
      lambda_zero_hold     <= 1'b0;
      length_mismatch_hold <= 1'b0;
      sof_hold             <= 1'b0;
    end else if (start) begin
      count_active         <= 1'b1;
      count_position       <= '0;
      root_count           <= '0;
      degree_hold          <= degree;
      lambda_zero_hold     <= lambda_zero;
      length_mismatch_hold <= ({1'b0, degree} != locator_length);
      sof_hold             <= start_sof;
    end else if (count_active) begin
      count_position <= count_position + 8'd1;
      root_count     <= roots_total;
      if (count_finish) begin
        count_active <= 1'b0;
      end
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_count_term
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_term[k] <= '0;
      end else if (start) begin
        count_term[k] <= gf_mul(lambda[k], gf_alpha_power(k));
      end else if (count_active) begin
        count_term[k] <= gf_mul(count_term[k], gf_alpha_power(k));
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_omega_hold
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        omega_hold[i] <= '0;
      end else if (start) begin
        omega_hold[i] <= omega[i];
      end
    end
  end

  // Decide the codeword status when the first pass ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_active   <= 1'b0;
      output_position <= '0;
      output_sof      <= 1'b0;
      uncorrectable   <= 1'b0;
      error_count     <= '0;
    end else if (count_finish) begin
      output_active   <= 1'b1;
      output_position <= '0;
      output_sof      <= sof_hold;
      if (lambda_zero_hold | length_mismatch_hold | (roots_total != degree_hold)) begin
        uncorrectable <= 1'b1;
        error_count   <= '0;
      end else begin
        uncorrectable <= 1'b0;
        error_count   <= roots_total;
      end
    end else if (output_active) begin
      output_position <= output_position + 8'd1;
      if (output_position == LAST_POSITION) begin
        output_active <= 1'b0;
      end
    end
  end

  // Step the first-pass terms once more, back to position 0, to start the correction pass
  for (genvar k = 0; k < 9; k++) begin : g_lambda_term
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lambda_term[k] <= '0;
      end else if (count_finish) begin
        lambda_term[k] <= gf_mul(count_term[k], gf_alpha_power(k));
      end else if (output_active) begin
        lambda_term[k] <= gf_mul(lambda_term[k], gf_alpha_power(k));
      end
    end
  end

  // Scale omega by x^16 so that Forney needs no further factor
  for (genvar i = 0; i < 8; i++) begin : g_omega_term
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        omega_term[i] <= '0;
      end else if (count_finish) begin
        omega_term[i] <= gf_mul(omega_hold[i], gf_alpha_power(i + 16));
      end else if (output_active) begin
        omega_term[i] <= gf_mul(omega_term[i], gf_alpha_power(i + 16));
      end
    end
  end

  // Sum the even and odd locator terms and the evaluator
  always_comb begin
    even_sum = '0;
    odd_sum = '0;
    omega_sum = '0;
    for (int k = 0; k < 9; k++) begin
      if (k % 2 == 0) begin
        even_sum = even_sum ^ lambda_term[k];
      end else begin
        odd_sum = odd_sum ^ lambda_term[k];
      end
    end
    for (int i = 0; i < 8; i++) begin
      omega_sum = omega_sum ^ omega_term[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_first   <= 1'b0;
      stage1_data    <= 1'b0;
      stage1_last    <= 1'b0;
      stage1_sof     <= 1'b0;
      stage1_correct <= 1'b0;
      stage1_even    <= '0;
      stage1_odd     <= '0;
      stage1_omega   <= '0;
    end else begin
      stage1_valid   <= output_active;
      stage1_first   <= output_active & (output_position == 8'd0);
      stage1_data    <= output_active & (output_position <= LAST_DATA_POSITION);
      stage1_last    <= output_active & (output_position == LAST_DATA_POSITION);
      stage1_sof     <= output_sof;
      stage1_correct <= ~uncorrectable;
      stage1_even    <= even_sum;
      stage1_odd     <= odd_sum;
      stage1_omega   <= omega_sum;
    end
  end

  // Invert the odd sum as its 254th power, first half
  assign odd_power2 = gf_square(stage1_odd);
  assign odd_power4 = gf_square(odd_power2);
  assign odd_power8 = gf_square(odd_power4);
  assign odd_power16 = gf_square(odd_power8);
  assign odd_power32 = gf_square(odd_power16);
  assign odd_power64 = gf_square(odd_power32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid    <= 1'b0;
      stage2_first    <= 1'b0;
      stage2_data     <= 1'b0;
      stage2_last     <= 1'b0;
      stage2_sof      <= 1'b0;
      stage2_correct  <= 1'b0;
      stage2_root     <= 1'b0;
      stage2_omega    <= '0;
      stage2_power6   <= '0;
      stage2_power24  <= '0;
      stage2_power96  <= '0;
      stage2_power128 <= '0;
    end else begin
      stage2_valid    <= stage1_valid;
      stage2_first    <= stage1_first;
      stage2_data     <= stage1_data;
      stage2_last     <= stage1_last;
      stage2_sof      <= stage1_sof;
      stage2_correct  <= stage1_correct;
      stage2_root     <= stage1_valid & (stage1_even == stage1_odd);
      stage2_omega    <= stage1_omega;
      stage2_power6   <= gf_mul(odd_power2, odd_power4);
      stage2_power24  <= gf_mul(odd_power8, odd_power16);
      stage2_power96  <= gf_mul(odd_power32, odd_power64);
      stage2_power128 <= gf_square(odd_power64);
    end
  end

  // Invert, second half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid   <= 1'b0;
      stage3_first   <= 1'b0;
      stage3_data    <= 1'b0;
      stage3_last    <= 1'b0;
      stage3_sof     <= 1'b0;
      stage3_correct <= 1'b0;
      stage3_root    <= 1'b0;
      stage3_omega   <= '0;
      stage3_inverse <= '0;
    end else begin
      stage3_valid   <= stage2_valid;
      stage3_first   <= stage2_first;
      stage3_data    <= stage2_data;
      stage3_last    <= stage2_last;
      stage3_sof     <= stage2_sof;
      stage3_correct <= stage2_correct;
      stage3_root    <= stage2_root;
      stage3_omega   <= stage2_omega;
      stage3_inverse <= gf_mul(gf_mul(stage2_power6, stage2_power24), gf_mul(stage2_power96, stage2_power128));
    end
  end

  // Form the error value, zero where no root or the codeword is uncorrectable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid    <= 1'b0;
      error_first     <= 1'b0;
      error_data      <= 1'b0;
      error_last_data <= 1'b0;
      error_sof       <= 1'b0;
      error_value     <= '0;
    end else begin
      stage4_valid    <= stage3_valid;
      error_first     <= stage3_first;
      error_data      <= stage3_data;
      error_last_data <= stage3_last;
      error_sof       <= stage3_sof & stage3_first;
      if (stage3_valid & stage3_root & stage3_correct) begin
        error_value <= gf_mul(stage3_omega, stage3_inverse);
      end else begin
        error_value <= '0;
      end
    end
  end

  assign busy = count_active | output_active | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

endmodule
