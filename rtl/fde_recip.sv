module fde_recip (
  input  logic        clk,
  input  logic [34:0] energy,     // E, at least 1
  output logic [16:0] recip,      // r1, eight cycles after energy
  output logic [5:0]  exponent    // p, with recip
);

  // leading one
  logic [5:0]  lead;
  logic [5:0]  exponent_1;
  logic [34:0] energy_1;

  always_comb begin
    lead = '0;
    for (int i = 1; i < 35; i++) begin
      if (energy[i]) begin
        lead = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent_1 <= lead;
    energy_1 <= energy;
  end

  // normalize to 2^15 <= M < 2^16
  logic [49:0] shifted;
  logic [15:0] mantissa_2;
  logic [5:0]  exponent_2;

  assign shifted = {energy_1, 15'd0} >> exponent_1;

  always_ff @(posedge clk) begin
    mantissa_2 <= shifted[15:0];
    exponent_2 <= exponent_1;
  end

  // seed S = 256 + offset, r0 = 128 S
  logic [7:0]  offset;
  logic [7:0]  offset_3;
  logic [15:0] mantissa_3;
  logic [5:0]  exponent_3;

  fde_recip_seed u_seed (
    .index(mantissa_2[14:8]),
    .offset(offset)
  );

  always_ff @(posedge clk) begin
    offset_3 <= offset;
    mantissa_3 <= mantissa_2;
    exponent_3 <= exponent_2;
  end

  // t = M r0 = 128 (256 M + M offset)
  logic [15:0] mantissa_4;
  logic [15:0] high_4;
  logic [15:0] low_4;
  logic [7:0]  offset_4;
  logic [5:0]  exponent_4;

  always_ff @(posedge clk) begin
    mantissa_4 <= mantissa_3;
    high_4 <= mantissa_3[15:8] * offset_3;
    low_4 <= mantissa_3[7:0] * offset_3;
    offset_4 <= offset_3;
    exponent_4 <= exponent_3;
  end

  // e = 2^32 - t, which is positive because M and r0 are both below 2^16
  logic [24:0] error;
  logic [31:0] error_5;
  logic [7:0]  offset_5;
  logic [5:0]  exponent_5;

  assign error = 25'(26'h200_0000 - {2'd0, mantissa_4, 8'd0} - {2'd0, high_4, 8'd0} - 26'(low_4));

  always_ff @(posedge clk) begin
    error_5 <= {error, 7'd0};
    offset_5 <= offset_4;
    exponent_5 <= exponent_4;
  end

  // r0 e = 128 (256 e + e offset), split by bytes of e
  logic [31:0]      error_6;
  logic [3:0][15:0] part_6;
  logic [5:0]       exponent_6;

  always_ff @(posedge clk) begin
    error_6 <= error_5;
    for (int k = 0; k < 4; k++) begin
      part_6[k] <= error_5[8*k +: 8] * offset_5;
    end
    exponent_6 <= exponent_5;
  end

  logic [31:0] error_7;
  logic [23:0] low_7;
  logic [23:0] high_7;
  logic [5:0]  exponent_7;

  always_ff @(posedge clk) begin
    error_7 <= error_6;
    low_7 <= 24'(part_6[0]) + {part_6[1], 8'd0};
    high_7 <= 24'(part_6[2]) + {part_6[3], 8'd0};
    exponent_7 <= exponent_6;
  end

  // r1 = (r0 e) >> 31, below 2^17 since r0 e < 2^48, so the clamp never acts
  logic [40:0] product_r;

  assign product_r = {1'b0, error_7, 8'd0} + 41'(low_7) + {1'b0, high_7, 16'd0};

  always_ff @(posedge clk) begin
    recip <= product_r[40:24];
    exponent <= exponent_7;
  end

endmodule
