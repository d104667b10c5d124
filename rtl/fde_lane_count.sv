module fde_lane_count #(
  parameter int NEXT = 0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  output logic       running,
  output logic [8:0] position,
  output logic       next_start
);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= '0;
      next_start <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (position == 9'd511) begin
        running <= 1'b0;
      end
      if (start) begin
        position <= '0;
      end else begin
        position <= position + 9'd1;
      end
      next_start <= running && position == 9'(NEXT);
    end
  end

endmodule
