module fde_axi_skid #(
  parameter int WIDTH = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  // port registers
  logic             sampled_valid;
  logic [WIDTH-1:0] sampled_data;
  logic             sampled_ready;
  logic             arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_valid <= 1'b0;
      sampled_ready <= 1'b0;
    end else begin
      sampled_valid <= in_valid;
      sampled_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    sampled_data <= in_data;
  end

  assign arrived = sampled_valid && sampled_ready;

  // two entries, the first one passed straight through when the skid is empty
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] entry [2];
  logic [WIDTH-1:0] second;

  assign out_valid = count != 2'd0 || arrived;
  assign out_data = count != 2'd0 ? entry[0] : sampled_data;
  assign second = count == 2'd2 ? entry[1] : sampled_data;
  assign count_next = count + 2'(arrived) - 2'(out_take);

  always_ff @(posedge clk) begin
    entry[0] <= out_take ? second : out_data;
    entry[1] <= out_take ? sampled_data : second;
  end

  // a transfer is seen one cycle late, so ready leaves room for one unseen transfer as
  // well as the next
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= (count_next + 2'(in_ready)) <= 2'd1;
    end
  end

endmodule
