module fde_lane_twiddle #(
  parameter int W = 16,
  parameter int SIZE = 512,
  parameter int NEXT_LEAD = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           start,
  input  logic [2*W-1:0] x,
  output logic [2*W-1:0] y,
  output logic           running,
  output logic           next_start
);

  localparam int WIDE = (W > 16) ? 1 : 0;
  localparam int LATENCY = 3 + WIDE;
  localparam int CHUNKS = 2 + WIDE;
  localparam int TOP_W = W - 8 * (CHUNKS - 1);
  localparam int PRODUCTS = 4 * CHUNKS;
  localparam int SUM_W = W + 16;

  localparam logic [W-1:0] MOST_NEGATIVE = {1'b1, {(W-1){1'b0}}};
  localparam logic [W-1:0] MOST_POSITIVE = {1'b0, {(W-1){1'b1}}};

  logic [8:0] position;
  logic [47:0] coefficient_next;
  logic [47:0] coefficient;

  // position runs one cycle ahead of x so that the coefficient is registered in time
  fde_lane_count #(
    .NEXT(LATENCY - NEXT_LEAD - 1)
  ) u_count (
    .clk(clk),
    .rst(rst),
    .start(start),
    .running(running),
    .position(position),
    .next_start(next_start)
  );

  if (SIZE == 512) begin : g_rom512
    fde_lane_rom512 u_rom (
      .index(position[8:0]),
      .coefficient(coefficient_next)
    );
  end else if (SIZE == 128) begin : g_rom128
    fde_lane_rom128 u_rom (
      .index(position[6:0]),
      .coefficient(coefficient_next)
    );
  end else if (SIZE == 32) begin : g_rom32
    fde_lane_rom32 u_rom (
      .index(position[4:0]),
      .coefficient(coefficient_next)
    );
  end else begin : g_rom8
    fde_lane_rom8 u_rom (
      .index(position[2:0]),
      .coefficient(coefficient_next)
    );
  end

  always_ff @(posedge clk) begin
    coefficient <= coefficient_next;
  end

  // byte slices, the top one signed
  logic [8:0] data_chunk [2][CHUNKS];
  logic [8:0] coefficient_chunk [3][2];

  for (genvar part = 0; part < 2; part++) begin : g_data
    for (genvar c = 0; c < CHUNKS - 1; c++) begin : g_low
      assign data_chunk[part][c] = {1'b0, x[part*W+8*c +: 8]};
    end
    assign data_chunk[part][CHUNKS-1] = {{(9-TOP_W){x[part*W+W-1]}}, x[part*W+W-TOP_W +: TOP_W]};
  end

  for (genvar k = 0; k < 3; k++) begin : g_coefficient
    assign coefficient_chunk[k][0] = {1'b0, coefficient[16*k +: 8]};
    assign coefficient_chunk[k][1] = {coefficient[16*k+15], coefficient[16*k+8 +: 8]};
  end

  // real = xr wr + xi (-wi), imag = xr wi + xi wr
  for (genvar out = 0; out < 2; out++) begin : g_out
    logic [PRODUCTS:0][SUM_W-1:0] operand;
    logic [1:0][SUM_W-1:0] carry_save;
    logic [SUM_W-1:0] total;
    logic [W+1:0] rounded;
    logic [W-1:0] result;
    logic [W-1:0] result_reg;

    for (genvar term = 0; term < 2; term++) begin : g_term
      localparam int SELECT = (out == 0) ? 2 * term : 1 - term;

      for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
        for (genvar j = 0; j < 2; j++) begin : g_byte
          logic signed [8:0] data_byte;
          logic signed [8:0] coefficient_byte;
          logic signed [17:0] product;

          assign data_byte = data_chunk[term][c];
          assign coefficient_byte = coefficient_chunk[SELECT][j];

          always_ff @(posedge clk) begin
            product <= data_byte * coefficient_byte;
          end

          assign operand[(term*CHUNKS+c)*2+j] = SUM_W'(product) << (8 * (c + j));
        end
      end
    end

    assign operand[PRODUCTS] = SUM_W'(1 << 13);

    if (WIDE == 0) begin : g_two_stage
      logic [1:0][SUM_W-1:0] reduced;

      fde_lane_csa_tree #(
        .WIDTH(SUM_W),
        .COUNT(PRODUCTS + 1),
        .RESULT(2)
      ) u_tree (
        .operands(operand),
        .reduced(reduced)
      );

      always_ff @(posedge clk) begin
        carry_save <= reduced;
      end
    end else begin : g_three_stage
      logic [3:0][SUM_W-1:0] partial_next;
      logic [3:0][SUM_W-1:0] partial;
      logic [1:0][SUM_W-1:0] reduced;

      fde_lane_csa_tree #(
        .WIDTH(SUM_W),
        .COUNT(PRODUCTS + 1),
        .RESULT(4)
      ) u_tree_first (
        .operands(operand),
        .reduced(partial_next)
      );

      always_ff @(posedge clk) begin
        partial <= partial_next;
      end

      fde_lane_csa_tree #(
        .WIDTH(SUM_W),
        .COUNT(4),
        .RESULT(2)
      ) u_tree_second (
        .operands(partial),
        .reduced(reduced)
      );

      always_ff @(posedge clk) begin
        carry_save <= reduced;
      end
    end

    // final add, round and saturate
    assign total = carry_save[0] + carry_save[1];
    assign rounded = total[SUM_W-1:14];

    always_comb begin
      if (rounded[W+1:W-1] == 3'b000 || rounded[W+1:W-1] == 3'b111) begin
        result = rounded[W-1:0];
      end else if (rounded[W+1]) begin
        result = MOST_NEGATIVE;
      end else begin
        result = MOST_POSITIVE;
      end
    end

    always_ff @(posedge clk) begin
      result_reg <= result;
    end
  end

  assign y = {g_out[1].result_reg, g_out[0].result_reg};

endmodule
