module fde_lane_rotate #(
  parameter int W = 16
) (
  input  logic           clk,
  input  logic           rotate,
  input  logic [2*W-1:0] x,
  output logic [2*W-1:0] y
);

  logic [W-1:0] negated;

  // times -j. the rotated operand is always a difference from the stage before, which never
  // reaches the most negative value, so -real needs no saturation
  assign negated = -x[W-1:0];

  always_ff @(posedge clk) begin
    if (rotate) begin
      y <= {negated, x[2*W-1:W]};
    end else begin
      y <= x;
    end
  end

endmodule
