module fde_np_axis (
  input  logic               clk,
  input  logic               load,
  input  logic               first,
  input  logic signed [15:0] sample,
  input  logic [1:0]         order_pass1,
  input  logic [29:0]        taps,
  input  logic [1:0]         order_pass2,
  output logic signed [11:0] symbol,
  output logic signed [15:0] error
);

  // value minus its slice, which never leaves 16 bits
  function automatic logic signed [15:0] slice_error(input logic signed [15:0] value, input logic [1:0] order);
    logic signed [9:0]  level;
    logic signed [9:0]  top;
    logic signed [15:0] centre;
    level = value[15:6];
    top = (10'sd1 <<< order) - 10'sd1;
    if (level > top) begin
      level = top;
    end else if (level < -top - 10'sd1) begin
      level = -top - 10'sd1;
    end
    centre = {level, 6'b100000};
    return value - centre;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'sh7fff;
    end else if (value < -20'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sh7ff;
    end else if (value < -16'sd2048) begin
      return 12'sh800;
    end
    return value[11:0];
  endfunction

  // tap times error is built from pieces of at most 8x8 bits
  function automatic logic [15:0] times_uu(input logic [7:0] a, input logic [7:0] b);
    return a * b;
  endfunction

  function automatic logic signed [15:0] times_us(input logic [7:0] a, input logic signed [7:0] b);
    logic signed [8:0] a_signed;
    a_signed = {1'b0, a};
    return a_signed * b;
  endfunction

  function automatic logic signed [9:0] times_su(input logic signed [1:0] a, input logic [7:0] b);
    logic signed [8:0] b_signed;
    b_signed = {1'b0, b};
    return a * b_signed;
  endfunction

  function automatic logic signed [9:0] times_ss(input logic signed [1:0] a, input logic signed [7:0] b);
    return a * b;
  endfunction

  // pass 1 and history
  logic signed [15:0] sample_2;
  logic signed [15:0] error_2;
  logic signed [15:0] history [1:3];
  logic [29:0]        taps_2;

  // each axis keeps its own copy of the taps, which halves their load on the products
  always_ff @(posedge clk) begin
    taps_2 <= taps;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sample_2 <= sample;
      error_2 <= slice_error(sample, order_pass1);
      history[1] <= first ? 16'sd0 : error_2;
      history[2] <= first ? 16'sd0 : history[1];
      history[3] <= first ? 16'sd0 : history[2];
    end
  end

  // products, first half
  logic signed [9:0]  tap [1:3];
  logic [15:0]        part_ll [1:3];
  logic signed [15:0] part_lh [1:3];
  logic signed [9:0]  part_hl [1:3];
  logic signed [9:0]  part_hh [1:3];
  logic signed [15:0] sample_3;

  assign tap[1] = taps_2[29:20];
  assign tap[2] = taps_2[19:10];
  assign tap[3] = taps_2[9:0];

  always_ff @(posedge clk) begin
    sample_3 <= sample_2;
    for (int k = 1; k <= 3; k++) begin
      part_ll[k] <= times_uu(tap[k][7:0], history[k][7:0]);
      part_lh[k] <= times_us(tap[k][7:0], history[k][15:8]);
      part_hl[k] <= times_su(tap[k][9:8], history[k][7:0]);
      part_hh[k] <= times_ss(tap[k][9:8], history[k][15:8]);
    end
  end

  // products, second half
  logic signed [25:0] product [1:3];
  logic signed [15:0] sample_4;

  always_ff @(posedge clk) begin
    sample_4 <= sample_3;
    for (int k = 1; k <= 3; k++) begin
      product[k] <= (26'(part_hh[k]) <<< 16) + (26'(part_hl[k]) <<< 8) + (26'(part_lh[k]) <<< 8) + {10'd0, part_ll[k]};
    end
  end

  // prediction with its rounding constant
  logic signed [26:0] prediction_sum;
  logic signed [15:0] sample_5;

  always_ff @(posedge clk) begin
    sample_5 <= sample_4;
    prediction_sum <= 27'(product[1]) + 27'(product[2]) + 27'(product[3]) + 27'sd128;
  end

  // subtract
  logic signed [18:0] prediction;
  logic signed [15:0] corrected;

  assign prediction = prediction_sum[26:8];

  always_ff @(posedge clk) begin
    corrected <= saturate16(20'(sample_5) - 20'(prediction));
  end

  // pass 2
  always_ff @(posedge clk) begin
    symbol <= saturate12(corrected);
    error <= slice_error(corrected, order_pass2);
  end

endmodule
