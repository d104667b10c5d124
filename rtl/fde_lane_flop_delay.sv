module fde_lane_flop_delay #(
  parameter int W = 38,
  parameter int LENGTH = 15
) (
  input  logic         clk,
  input  logic [W-1:0] feedback,
  output logic [W-1:0] delayed
);

  logic [W-1:0] line [LENGTH];

  always_ff @(posedge clk) begin
    line[0] <= feedback;
    for (int k = 1; k < LENGTH; k++) begin
      line[k] <= line[k-1];
    end
  end

  assign delayed = line[LENGTH-1];

endmodule
