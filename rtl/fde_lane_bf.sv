module fde_lane_bf #(
  parameter int IN_W = 16,
  parameter int OUT_W = 16,
  parameter int SHIFT = 1
) (
  input  logic               clk,
  input  logic               butterfly,
  input  logic [2*IN_W-1:0]  x,
  input  logic [2*OUT_W-1:0] delayed,
  output logic [2*OUT_W-1:0] sum,
  output logic [2*OUT_W-1:0] feedback
);

  localparam logic [OUT_W-1:0] MOST_POSITIVE = {1'b0, {(OUT_W-1){1'b1}}};

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [IN_W-1:0] x_part;
    logic signed [OUT_W-1:0] y_part;

    assign x_part = x[part*IN_W +: IN_W];
    assign y_part = delayed[part*OUT_W +: OUT_W];

    if (SHIFT == 0) begin : g_full
      logic [OUT_W-1:0] sum_part;
      logic [OUT_W-1:0] feedback_part;

      always_ff @(posedge clk) begin
        if (butterfly) begin
          sum_part <= y_part + x_part;
          feedback_part <= y_part - x_part;
        end else begin
          sum_part <= y_part;
          feedback_part <= OUT_W'(x_part);
        end
      end
    end else begin : g_halved
      logic signed [IN_W:0] sum_wide;
      logic signed [IN_W:0] difference_wide;
      logic [IN_W:0] sum_plus;
      logic [IN_W+1:0] difference_plus;
      logic [OUT_W-1:0] sum_part;
      logic [OUT_W-1:0] feedback_part;

      // pass mode doubles the passed value so that the halving returns it unchanged
      always_ff @(posedge clk) begin
        if (butterfly) begin
          sum_wide <= y_part + x_part;
          difference_wide <= y_part - x_part;
        end else begin
          sum_wide <= y_part + y_part;
          difference_wide <= x_part + x_part;
        end
      end

      // round half up, then saturate. the halved sum always fits, and the halved difference can
      // only overflow upwards (32767 - -32768)
      assign sum_plus = sum_wide + 1'b1;
      assign difference_plus = (IN_W+2)'(difference_wide) + 1'b1;

      always_ff @(posedge clk) begin
        sum_part <= sum_plus[OUT_W:1];
        if (difference_plus[IN_W+1:IN_W] == 2'b01) begin
          feedback_part <= MOST_POSITIVE;
        end else begin
          feedback_part <= difference_plus[OUT_W:1];
        end
      end
    end
  end

  if (SHIFT == 0) begin : g_join_full
    assign sum = {g_part[1].g_full.sum_part, g_part[0].g_full.sum_part};
    assign feedback = {g_part[1].g_full.feedback_part, g_part[0].g_full.feedback_part};
  end else begin : g_join_halved
    assign sum = {g_part[1].g_halved.sum_part, g_part[0].g_halved.sum_part};
    assign feedback = {g_part[1].g_halved.feedback_part, g_part[0].g_halved.feedback_part};
  end

endmodule
