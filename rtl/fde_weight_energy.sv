module fde_weight_energy #(
  parameter int BRANCHES = 4                    // 2: branches 0 and 1, then 2 and 3 a cycle later
) (
  input  logic                      clk,
  input  logic [BRANCHES-1:0][31:0] estimate,   // H of the branches
  input  logic                      second,     // with estimate: branches 2 and 3 of a bin
  input  logic [31:0]               sigma2,
  output logic [34:0]               energy      // E, three cycles after the last estimate of a bin
);

  // x^2 as byte products {hh, hl, ll}; hh and ll are squares and never negative
  logic [2*BRANCHES-1:0][47:0] square_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * BRANCHES; k++) begin
      square_1[k][47:32] <= 16'($signed(estimate[k / 2][16 * (k % 2) + 8 +: 8]) * $signed(estimate[k / 2][16 * (k % 2) + 8 +: 8]));
      square_1[k][31:16] <= 16'($signed(estimate[k / 2][16 * (k % 2) + 8 +: 8]) * $signed({1'b0, estimate[k / 2][16 * (k % 2) +: 8]}));
      square_1[k][15:0] <= estimate[k / 2][16 * (k % 2) +: 8] * estimate[k / 2][16 * (k % 2) +: 8];
    end
  end

  // |H|^2 of each branch
  logic [BRANCHES-1:0][31:0] power_2;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      power_2[b] <= ({16'd0, square_1[2 * b][47:32]} << 16)
                  + (32'($signed(square_1[2 * b][31:16])) << 9)
                  + {16'd0, square_1[2 * b][15:0]}
                  + ({16'd0, square_1[2 * b + 1][47:32]} << 16)
                  + (32'($signed(square_1[2 * b + 1][31:16])) << 9)
                  + {16'd0, square_1[2 * b + 1][15:0]};
    end
  end

  // E = sum + sigma2 + 1
  if (BRANCHES == 4) begin : g_whole
    always_ff @(posedge clk) begin
      energy <= 35'(power_2[0]) + 35'(power_2[1]) + 35'(power_2[2]) + 35'(power_2[3]) + 35'(sigma2) + 35'd1;
    end
  end else begin : g_halves
    logic        second_1;
    logic        second_2;
    logic [34:0] partial_3;

    always_ff @(posedge clk) begin
      second_1 <= second;
      second_2 <= second_1;
      partial_3 <= 35'(power_2[0]) + 35'(power_2[1]) + 35'(sigma2) + 35'd1;
    end

    // E is held through the next cycle, so that both halves of the bin are scaled by one reciprocal
    always_ff @(posedge clk) begin
      if (second_2) begin
        energy <= partial_3 + 35'(power_2[0]) + 35'(power_2[1]);
      end
    end
  end

endmodule
