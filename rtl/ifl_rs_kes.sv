// Reed-Solomon key-equation solver, folded riBM array

module ifl_rs_kes #(
  parameter int PE_COUNT = 25
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             start_sof,
  input  logic [15:0][7:0] syndrome,
  output logic             busy,
  output logic             done,
  output logic             done_sof,
  output logic [8:0][7:0]  lambda,
  output logic [4:0]       locator_length,
  output logic [7:0][7:0]  omega
);

  localparam int ELEMENTS = 25;
  localparam int FOLD = (ELEMENTS + PE_COUNT - 1) / PE_COUNT;
  localparam int GROUP_SIZE = 7;
  localparam int COPIES = (PE_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int GROUP_WIDTH = (FOLD > 1) ? $clog2(FOLD) : 1;

  logic [7:0] delta_bank [FOLD][PE_COUNT];
  logic [7:0] theta_bank [FOLD][PE_COUNT];

  logic [7:0] discrepancy_copy [COPIES];
  logic [7:0] gamma_copy [COPIES];
  logic       swap_copy [COPIES];

  logic signed [5:0]      order;
  logic [GROUP_WIDTH-1:0] group_index;
  logic [3:0]             iteration;
  logic                   last_group;
  logic                   iteration_end;

  logic [7:0] pe_delta_next [PE_COUNT];
  logic [7:0] pe_delta_new [PE_COUNT];
  logic [7:0] pe_theta_new [PE_COUNT];
  logic [7:0] next_discrepancy;

  assign last_group = (group_index == GROUP_WIDTH'(FOLD - 1));
  assign iteration_end = busy & last_group;

  // Feed each element the old delta of its upper neighbour
  for (genvar p = 0; p < PE_COUNT - 1; p++) begin : g_neighbour
    assign pe_delta_next[p] = delta_bank[0][p + 1];
  end

  // Take the top neighbour from the next group, or zero past the array end
  if (FOLD > 1) begin : g_folded_top
    assign pe_delta_next[PE_COUNT - 1] = last_group ? 8'h00 : delta_bank[1][0];
    assign next_discrepancy = delta_bank[1][0];
  end else begin : g_flat_top
    assign pe_delta_next[PE_COUNT - 1] = 8'h00;
    assign next_discrepancy = pe_delta_new[0];
  end

  // Processing elements, each group of seven on its own discrepancy copy
  for (genvar p = 0; p < PE_COUNT; p++) begin : g_pe
    ifl_rs_pe u_pe (
      .delta_next (pe_delta_next[p]),
      .theta      (theta_bank[0][p]),
      .discrepancy(discrepancy_copy[p / GROUP_SIZE]),
      .gamma      (gamma_copy[p / GROUP_SIZE]),
      .swap       (swap_copy[p / GROUP_SIZE]),
      .delta_new  (pe_delta_new[p]),
      .theta_new  (pe_theta_new[p])
    );
  end

  // Replicate the discrepancy and gamma registers to limit their fanout
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    assign swap_copy[c] = (discrepancy_copy[c] != 8'h00) & ~order[5];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        discrepancy_copy[c] <= '0;
        gamma_copy[c]       <= '0;
      end else if (start) begin
        discrepancy_copy[c] <= syndrome[0];
        gamma_copy[c]       <= 8'h01;
      end else if (iteration_end) begin
        discrepancy_copy[c] <= next_discrepancy;
        if (swap_copy[c]) begin
          gamma_copy[c] <= discrepancy_copy[c];
        end
      end
    end
  end

  // Load the syndromes or rotate the banks through the elements
  for (genvar g = 0; g < FOLD; g++) begin : g_bank
    for (genvar p = 0; p < PE_COUNT; p++) begin : g_slot
      localparam int INDEX = g * PE_COUNT + p;
      localparam logic [7:0] INITIAL = (INDEX == ELEMENTS - 1) ? 8'h01 : 8'h00;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          delta_bank[g][p] <= '0;
          theta_bank[g][p] <= '0;
        end else if (start) begin
          if (INDEX < 16) begin
            delta_bank[g][p] <= syndrome[INDEX % 16];
            theta_bank[g][p] <= syndrome[INDEX % 16];
          end else begin
            delta_bank[g][p] <= INITIAL;
            theta_bank[g][p] <= INITIAL;
          end
        end else if (busy) begin
          if (g == FOLD - 1) begin
            delta_bank[g][p] <= pe_delta_new[p];
            theta_bank[g][p] <= pe_theta_new[p];
          end else begin
            delta_bank[g][p] <= delta_bank[(g + 1) % FOLD][p];
            theta_bank[g][p] <= theta_bank[(g + 1) % FOLD][p];
          end
        end
      end
    end
  end

  // Sequence 16 iterations of FOLD cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      done_sof    <= 1'b0;
      order       <= '0;
      group_index <= '0;
      iteration   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy        <= 1'b1;
        done_sof    <= start_sof;
        order       <= '0;
        group_index <= '0;
        iteration   <= '0;
      end else if (busy) begin
        if (last_group) begin
          group_index <= '0;
          iteration   <= iteration + 4'd1;
          if (swap_copy[0]) begin
            order <= -order - 6'sd1;
          end else begin
            order <= order + 6'sd1;
          end
          if (iteration == 4'd15) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          group_index <= group_index + GROUP_WIDTH'(1);
        end
      end
    end
  end

  // The solver's register length L, from order = 16 - 2L after the 16 iterations
  logic [6:0] twice_length;

  assign twice_length = 7'd16 - {order[5], order};
  assign locator_length = twice_length[5:1];

  // Read the locator and evaluator out of the banks
  for (genvar i = 0; i < 9; i++) begin : g_lambda
    assign lambda[i] = delta_bank[(i + 8) / PE_COUNT][(i + 8) % PE_COUNT];
  end

  for (genvar i = 0; i < 8; i++) begin : g_omega
    assign omega[i] = delta_bank[i / PE_COUNT][i % PE_COUNT];
  end

endmodule
