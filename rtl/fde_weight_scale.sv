module fde_weight_scale (
  input  logic        clk,
  input  logic [31:0] estimate,   // H
  input  logic [16:0] recip,      // r1, with estimate
  input  logic [5:0]  exponent,   // p, at most 34, with estimate
  output logic [31:0] weight      // W, five cycles after estimate
);

  // x r1 as {hh, hl, lh, ll, x r1[16]}, x split by bytes
  function automatic logic [79:0] split(input logic [15:0] x, input logic [16:0] r);
    logic signed [15:0] high_high;
    logic signed [15:0] high_low;
    logic [15:0]        low_high;
    logic [15:0]        low_low;
    high_high = 16'($signed(x[15:8]) * $signed({1'b0, r[15:8]}));
    high_low = 16'($signed(x[15:8]) * $signed({1'b0, r[7:0]}));
    low_high = x[7:0] * r[15:8];
    low_low = x[7:0] * r[7:0];
    return {high_high, high_low, low_high, low_low, x & {16{r[16]}}};
  endfunction

  function automatic logic [32:0] assemble(input logic [79:0] parts);
    return (33'($signed(parts[79:64])) << 16)
         + (33'($signed(parts[63:48])) << 8)
         + (33'(parts[47:32]) << 8)
         + 33'(parts[31:16])
         + (33'($signed(parts[15:0])) << 16);
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] x, input logic fits, input logic negative);
    logic bounded;
    bounded = fits && x[16] == x[15];
    return ({16{bounded}} & x[15:0]) | ({16{!bounded}} & {negative, {15{!negative}}});
  endfunction

  // byte products
  logic [79:0] part_i_1;
  logic [79:0] part_q_1;
  logic [5:0]  exponent_1;

  always_ff @(posedge clk) begin
    part_i_1 <= split(estimate[15:0], recip);
    part_q_1 <= split(estimate[31:16], recip);
    exponent_1 <= exponent;
  end

  // c = conj(H) r1
  logic [32:0] product_i_2;
  logic [32:0] product_q_2;
  logic [5:0]  exponent_2;

  always_ff @(posedge clk) begin
    product_i_2 <= assemble(part_i_1);
    product_q_2 <= 33'd0 - assemble(part_q_1);
    exponent_2 <= exponent_1;
  end

  // T = c 2^(11 - p), so that rounding by d = p - 10 is an add and a shift. Only the low 17 bits
  // of T are kept: T fits them exactly when -2^(p+5) <= c < 2^(p+5), and W is at a rail otherwise.
  logic [38:0]        above;
  logic [32:0]        magnitude_i;
  logic [32:0]        magnitude_q;
  logic signed [43:0] full_i;
  logic signed [43:0] full_q;
  logic [16:0]        shifted_i_3;
  logic [16:0]        shifted_q_3;
  logic               fits_i_3;
  logic               fits_q_3;
  logic               negative_i_3;
  logic               negative_q_3;

  assign above = {39{1'b1}} << (exponent_2 + 6'd5);
  assign magnitude_i = product_i_2 ^ {33{product_i_2[32]}};
  assign magnitude_q = product_q_2 ^ {33{product_q_2[32]}};
  assign full_i = $signed({product_i_2, 11'd0}) >>> exponent_2;
  assign full_q = $signed({product_q_2, 11'd0}) >>> exponent_2;

  always_ff @(posedge clk) begin
    shifted_i_3 <= full_i[16:0];
    shifted_q_3 <= full_q[16:0];
    fits_i_3 <= (magnitude_i & above[32:0]) == '0;
    fits_q_3 <= (magnitude_q & above[32:0]) == '0;
    negative_i_3 <= product_i_2[32];
    negative_q_3 <= product_q_2[32];
  end

  // rnd
  logic [16:0] rounded_i_4;
  logic [16:0] rounded_q_4;
  logic        fits_i_4;
  logic        fits_q_4;
  logic        negative_i_4;
  logic        negative_q_4;
  logic [17:0] sum_i;
  logic [17:0] sum_q;

  assign sum_i = {shifted_i_3[16], shifted_i_3} + 18'd1;
  assign sum_q = {shifted_q_3[16], shifted_q_3} + 18'd1;

  always_ff @(posedge clk) begin
    rounded_i_4 <= sum_i[17:1];
    rounded_q_4 <= sum_q[17:1];
    fits_i_4 <= fits_i_3;
    fits_q_4 <= fits_q_3;
    negative_i_4 <= negative_i_3;
    negative_q_4 <= negative_q_3;
  end

  // sat16
  always_ff @(posedge clk) begin
    weight[15:0] <= saturate(rounded_i_4, fits_i_4, negative_i_4);
    weight[31:16] <= saturate(rounded_q_4, fits_q_4, negative_q_4);
  end

endmodule
