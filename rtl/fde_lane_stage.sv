module fde_lane_stage #(
  parameter int DELAY = 256,
  parameter int IN_W = 16,
  parameter int OUT_W = 16,
  parameter int SHIFT = 1,
  parameter int ROTATE = 0,
  parameter int NEXT_LEAD = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [2*IN_W-1:0]  x,
  input  logic [2*OUT_W-1:0] delayed,
  output logic [2*OUT_W-1:0] sum,
  output logic [2*OUT_W-1:0] feedback,
  output logic               running,
  output logic               next_start
);

  localparam int LATENCY = ROTATE + DELAY + ((SHIFT == 0) ? 1 : 2);
  localparam logic [8:0] SECOND = 9'(DELAY);
  localparam logic [8:0] UPPER = 9'(2 * DELAY);

  logic [8:0] position;
  logic butterfly;
  logic [2*IN_W-1:0] operand;

  fde_lane_count #(
    .NEXT(LATENCY - NEXT_LEAD - 2)
  ) u_count (
    .clk(clk),
    .rst(rst),
    .start(start),
    .running(running),
    .position(position),
    .next_start(next_start)
  );

  // the second of each pair of delay blocks goes through the butterfly
  if (ROTATE != 0) begin : g_rotate
    logic rotate;

    assign rotate = running && (position & SECOND) != 0 && (position & UPPER) != 0;

    fde_lane_rotate #(
      .W(IN_W)
    ) u_rotate (
      .clk(clk),
      .rotate(rotate),
      .x(x),
      .y(operand)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        butterfly <= 1'b0;
      end else begin
        butterfly <= running && (position & SECOND) != 0;
      end
    end
  end else begin : g_direct
    assign operand = x;
    assign butterfly = running && (position & SECOND) != 0;
  end

  fde_lane_bf #(
    .IN_W(IN_W),
    .OUT_W(OUT_W),
    .SHIFT(SHIFT)
  ) u_bf (
    .clk(clk),
    .butterfly(butterfly),
    .x(operand),
    .delayed(delayed),
    .sum(sum),
    .feedback(feedback)
  );

endmodule
