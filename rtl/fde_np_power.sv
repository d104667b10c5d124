module fde_np_power (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  output logic [31:0]        power,
  output logic               power_valid,
  output logic               active
);

  // squares are built from pieces of at most 8x8 bits
  function automatic logic signed [15:0] times_ss(input logic signed [7:0] a);
    return a * a;
  endfunction

  function automatic logic signed [15:0] times_su(input logic signed [7:0] a, input logic [7:0] b);
    logic signed [8:0] b_signed;
    b_signed = {1'b0, b};
    return a * b_signed;
  endfunction

  function automatic logic [15:0] times_uu(input logic [7:0] b);
    return b * b;
  endfunction

  // stage control
  logic [2:0] stage_valid;
  logic [2:0] stage_first;
  logic [2:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      power_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], valid};
      power_valid <= stage_valid[2] && stage_last[2];
    end
  end

  assign active = stage_valid != '0 || power_valid;

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], first};
    stage_last <= {stage_last[1:0], last};
  end

  // squares, first half
  logic signed [15:0] part_hh [2];
  logic signed [15:0] part_hl [2];
  logic [15:0]        part_ll [2];

  always_ff @(posedge clk) begin
    part_hh[0] <= times_ss(error_i[15:8]);
    part_hl[0] <= times_su(error_i[15:8], error_i[7:0]);
    part_ll[0] <= times_uu(error_i[7:0]);
    part_hh[1] <= times_ss(error_q[15:8]);
    part_hl[1] <= times_su(error_q[15:8], error_q[7:0]);
    part_ll[1] <= times_uu(error_q[7:0]);
  end

  // squares, second half, each below 2^30
  logic signed [31:0] square [2];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      square[a] <= (32'(part_hh[a]) <<< 16) + (32'(part_hl[a]) <<< 9) + {16'd0, part_ll[a]};
    end
  end

  // both axes
  logic [30:0] term;

  always_ff @(posedge clk) begin
    term <= square[0][29:0] + square[1][29:0];
  end

  // block sum, held at the top
  logic [32:0] total;

  assign total = {1'b0, stage_first[2] ? 32'd0 : power} + 33'(term);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      power <= total[32] ? 32'hffff_ffff : total[31:0];
    end
  end

endmodule
