module fde_lane_csa_tree #(
  parameter int WIDTH = 32,
  parameter int COUNT = 9,
  parameter int RESULT = 2
) (
  input  logic [COUNT-1:0][WIDTH-1:0]  operands,
  output logic [RESULT-1:0][WIDTH-1:0] reduced
);

  function automatic int after_level(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count, input int result);
    int levels;
    levels = 0;
    while (count > result) begin
      count = after_level(count);
      levels++;
    end
    return levels;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = COUNT;
    for (int k = 0; k < level; k++) begin
      count = after_level(count);
    end
    return count;
  endfunction

  localparam int LEVELS = level_count(COUNT, RESULT);

  // full adders side by side, three operands into a sum and a carry one place up
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = count_at(l);
    localparam int GROUPS = N / 3;

    logic [WIDTH-1:0] incoming [N];
    logic [WIDTH-1:0] outgoing [count_at(l + 1)];

    for (genvar k = 0; k < N; k++) begin : g_take
      if (l == 0) begin : g_first
        assign incoming[k] = operands[k];
      end else begin : g_later
        assign incoming[k] = g_level[l-1].outgoing[k];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = incoming[3*g];
      assign b = incoming[3*g+1];
      assign c = incoming[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign outgoing[2*g] = a ^ b ^ c;
      assign outgoing[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < N % 3; r++) begin : g_pass
      assign outgoing[2*GROUPS+r] = incoming[3*GROUPS+r];
    end
  end

  for (genvar k = 0; k < RESULT; k++) begin : g_output
    assign reduced[k] = g_level[LEVELS-1].outgoing[k];
  end

endmodule
