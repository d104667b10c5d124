module fde_weight_estimate (
  input  logic        clk,
  input  logic [31:0] spectrum,    // Y, {q, i}
  input  logic [31:0] pilot,       // R, with spectrum
  input  logic [31:0] previous,    // old H, three cycles after spectrum
  input  logic        fresh,       // take Hn outright
  input  logic [2:0]  avg_shift,   // a
  output logic [31:0] estimate     // H, six cycles after spectrum
);

  // 16 x 16 as four byte products {hh, hl, lh, ll}
  function automatic logic [63:0] split(input logic [15:0] a, input logic [15:0] b);
    logic signed [15:0] hh;
    logic signed [15:0] hl;
    logic signed [15:0] lh;
    logic [15:0]        ll;
    hh = $signed(a[15:8]) * $signed(b[15:8]);
    hl = 16'($signed(a[15:8]) * $signed({1'b0, b[7:0]}));
    lh = 16'($signed({1'b0, a[7:0]}) * $signed(b[15:8]));
    ll = a[7:0] * b[7:0];
    return {hh, hl, lh, ll};
  endfunction

  function automatic logic signed [32:0] assemble(input logic [63:0] parts);
    return (33'($signed(parts[63:48])) <<< 16)
         + (33'($signed(parts[47:32])) <<< 8)
         + (33'($signed(parts[31:16])) <<< 8)
         + 33'(parts[15:0]);
  endfunction

  function automatic logic [15:0] saturate(input logic [20:0] x);
    logic fits;
    fits = x[20:15] == {6{x[15]}};
    return ({16{fits}} & x[15:0]) | ({16{!fits}} & {x[20], {15{!x[20]}}});
  endfunction

  // byte products
  logic [63:0] real_real_1;
  logic [63:0] imag_imag_1;
  logic [63:0] real_imag_1;
  logic [63:0] imag_real_1;

  always_ff @(posedge clk) begin
    real_real_1 <= split(spectrum[15:0], pilot[15:0]);
    imag_imag_1 <= split(spectrum[31:16], pilot[31:16]);
    real_imag_1 <= split(spectrum[15:0], pilot[31:16]);
    imag_real_1 <= split(spectrum[31:16], pilot[15:0]);
  end

  // Y R plus the rounding half of 2^12
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic [20:0]        sum_i_2;
  logic [20:0]        sum_q_2;

  assign sum_i = assemble(real_real_1) - assemble(imag_imag_1) + 33'sd2048;
  assign sum_q = assemble(real_imag_1) + assemble(imag_real_1) + 33'sd2048;

  always_ff @(posedge clk) begin
    sum_i_2 <= sum_i[32:12];
    sum_q_2 <= sum_q[32:12];
  end

  // Hn
  logic [31:0] new_3;

  always_ff @(posedge clk) begin
    new_3[15:0] <= saturate(sum_i_2);
    new_3[31:16] <= saturate(sum_q_2);
  end

  // rnd(Hn - H, a) = (2 (Hn - H) + 2^a) >> (a + 1); a fresh estimate takes H = 0 and a = 0 here,
  // which gives Hn without letting an unwritten macro word through
  logic [2:0]         shift;
  logic [31:0]        base;
  logic signed [18:0] lift_i_4;
  logic signed [18:0] lift_q_4;
  logic [2:0]         shift_4;
  logic [31:0]        base_4;

  assign shift = fresh ? 3'd0 : avg_shift;
  assign base = fresh ? 32'd0 : previous;

  always_ff @(posedge clk) begin
    lift_i_4 <= ((19'($signed(new_3[15:0])) - 19'($signed(base[15:0]))) <<< 1) + (19'sd1 <<< shift);
    lift_q_4 <= ((19'($signed(new_3[31:16])) - 19'($signed(base[31:16]))) <<< 1) + (19'sd1 <<< shift);
    shift_4 <= shift;
    base_4 <= base;
  end

  logic [15:0] step_i_5;
  logic [15:0] step_q_5;
  logic [31:0] base_5;

  always_ff @(posedge clk) begin
    step_i_5 <= 16'(lift_i_4 >>> ({1'b0, shift_4} + 4'd1));
    step_q_5 <= 16'(lift_q_4 >>> ({1'b0, shift_4} + 4'd1));
    base_5 <= base_4;
  end

  // H + rnd(Hn - H, a) lies between H and Hn, so its saturation never acts
  always_ff @(posedge clk) begin
    estimate[15:0] <= base_5[15:0] + step_i_5;
    estimate[31:16] <= base_5[31:16] + step_q_5;
  end

endmodule
