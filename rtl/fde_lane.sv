module fde_lane (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out,
  input  logic          in_valid,
  input  logic          in_first,
  input  logic [31:0]   in_data,
  input  fde_pkg::tag_t in_tag,
  output logic          out_valid,
  output logic          out_first,
  output logic [31:0]   out_data,
  output fde_pkg::tag_t out_tag
);

  // cycles from in_first to out_first, for any gap between frames
  parameter int LATENCY = fde_pkg::LANES > 1 ? 545 : 544;

  // chains are stitched in the layout
  assign scan_out = '0;

  // inputs as the lane takes them
  logic          port_rst;
  logic          port_valid;
  logic          port_first;
  logic [31:0]   port_data;
  fde_pkg::tag_t port_tag;

  // The port registers run on the free clock, so that the gate opens on registered signals.
  // They carry no reset, because every pin must go straight to a flop.
  if (fde_pkg::LANES > 1) begin : g_port
    always_ff @(posedge clk) begin
      port_rst <= rst;
      port_valid <= in_valid;
      port_first <= in_first;
      port_data <= in_data;
      port_tag <= in_tag;
    end
  end else begin : g_pin
    assign port_rst = rst;
    assign port_valid = in_valid;
    assign port_first = in_first;
    assign port_data = in_data;
    assign port_tag = in_tag;
  end

  logic lane_clk;
  logic clock_enable;
  logic [13:0] running;

  // clock gate, closed while no frame is in the pipe
  assign clock_enable = port_rst || port_valid || (|running) || out_valid;

  fde_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // input register and i/q swap
  logic [31:0] in_sample;
  logic in_inverse;
  logic [31:0] stage1_x;

  always_ff @(posedge lane_clk) begin
    in_sample <= port_data;
  end

  always_ff @(posedge lane_clk) begin
    if (port_rst) begin
      in_inverse <= 1'b0;
    end else if (port_first) begin
      in_inverse <= port_tag.inverse;
    end
  end

  assign stage1_x = in_inverse ? {in_sample[15:0], in_sample[31:16]} : in_sample;

  // stage 1, delay 256
  logic [31:0] stage1_out;
  logic [31:0] stage1_feedback;
  logic [31:0] stage1_delayed;
  logic stage2_start;
  logic rf256_wen;
  logic [6:0] rf256_waddr;
  logic [63:0] rf256_wdata;
  logic rf256_ren;
  logic [6:0] rf256_raddr;
  logic [63:0] rf256_rdata;

  fde_lane_stage #(
    .DELAY(256),
    .IN_W(16),
    .OUT_W(16),
    .SHIFT(1),
    .ROTATE(0),
    .NEXT_LEAD(0)
  ) u_stage1 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(port_first),
    .x(stage1_x),
    .delayed(stage1_delayed),
    .sum(stage1_out),
    .feedback(stage1_feedback),
    .running(running[0]),
    .next_start(stage2_start)
  );

  fde_lane_pair_delay #(
    .SAMPLE_W(32),
    .ADDR_W(7),
    .LENGTH(254)
  ) u_delay256 (
    .clk(lane_clk),
    .rst(port_rst),
    .feedback(stage1_feedback),
    .delayed(stage1_delayed),
    .wen(rf256_wen),
    .waddr(rf256_waddr),
    .wdata(rf256_wdata),
    .ren(rf256_ren),
    .raddr(rf256_raddr),
    .rdata(rf256_rdata)
  );

  fde_rf_128x64 u_rf256 (
    .clk(lane_clk),
    .wen(rf256_wen),
    .waddr(rf256_waddr),
    .wdata(rf256_wdata),
    .ren(rf256_ren),
    .raddr(rf256_raddr),
    .rdata(rf256_rdata)
  );

  // stage 2, delay 128
  logic [31:0] stage2_out;
  logic [31:0] stage2_feedback;
  logic [31:0] stage2_delayed;
  logic twiddle1_start;
  logic rf128_wen;
  logic [5:0] rf128_waddr;
  logic [63:0] rf128_wdata;
  logic rf128_ren;
  logic [5:0] rf128_raddr;
  logic [63:0] rf128_rdata;

  fde_lane_stage #(
    .DELAY(128),
    .IN_W(16),
    .OUT_W(16),
    .SHIFT(1),
    .ROTATE(1),
    .NEXT_LEAD(1)
  ) u_stage2 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage2_start),
    .x(stage1_out),
    .delayed(stage2_delayed),
    .sum(stage2_out),
    .feedback(stage2_feedback),
    .running(running[1]),
    .next_start(twiddle1_start)
  );

  fde_lane_pair_delay #(
    .SAMPLE_W(32),
    .ADDR_W(6),
    .LENGTH(126)
  ) u_delay128 (
    .clk(lane_clk),
    .rst(port_rst),
    .feedback(stage2_feedback),
    .delayed(stage2_delayed),
    .wen(rf128_wen),
    .waddr(rf128_waddr),
    .wdata(rf128_wdata),
    .ren(rf128_ren),
    .raddr(rf128_raddr),
    .rdata(rf128_rdata)
  );

  fde_rf_64x64 u_rf128 (
    .clk(lane_clk),
    .wen(rf128_wen),
    .waddr(rf128_waddr),
    .wdata(rf128_wdata),
    .ren(rf128_ren),
    .raddr(rf128_raddr),
    .rdata(rf128_rdata)
  );

  // twiddle 1
  logic [31:0] twiddle1_out;
  logic stage3_start;

  fde_lane_twiddle #(
    .W(16),
    .SIZE(512),
    .NEXT_LEAD(0)
  ) u_twiddle1 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(twiddle1_start),
    .x(stage2_out),
    .y(twiddle1_out),
    .running(running[2]),
    .next_start(stage3_start)
  );

  // stage 3, delay 64
  logic [33:0] stage3_out;
  logic [33:0] stage3_feedback;
  logic [33:0] stage3_delayed;
  logic stage4_start;
  logic rf64_wen;
  logic [5:0] rf64_waddr;
  logic [63:0] rf64_wdata;
  logic rf64_ren;
  logic [5:0] rf64_raddr;
  logic [63:0] rf64_rdata;

  fde_lane_stage #(
    .DELAY(64),
    .IN_W(16),
    .OUT_W(17),
    .SHIFT(0),
    .ROTATE(0),
    .NEXT_LEAD(0)
  ) u_stage3 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage3_start),
    .x(twiddle1_out),
    .delayed(stage3_delayed),
    .sum(stage3_out),
    .feedback(stage3_feedback),
    .running(running[3]),
    .next_start(stage4_start)
  );

  fde_lane_word_delay #(
    .SAMPLE_W(34),
    .WORD_W(64),
    .ADDR_W(6),
    .LENGTH(63)
  ) u_delay64 (
    .clk(lane_clk),
    .rst(port_rst),
    .feedback(stage3_feedback),
    .delayed(stage3_delayed),
    .wen(rf64_wen),
    .waddr(rf64_waddr),
    .wdata(rf64_wdata),
    .ren(rf64_ren),
    .raddr(rf64_raddr),
    .rdata(rf64_rdata)
  );

  fde_rf_64x64 u_rf64 (
    .clk(lane_clk),
    .wen(rf64_wen),
    .waddr(rf64_waddr),
    .wdata(rf64_wdata),
    .ren(rf64_ren),
    .raddr(rf64_raddr),
    .rdata(rf64_rdata)
  );

  // stage 4, delay 32
  logic [35:0] stage4_out;
  logic [35:0] stage4_feedback;
  logic [35:0] stage4_delayed;
  logic twiddle2_start;
  logic rf32_wen;
  logic [4:0] rf32_waddr;
  logic [45:0] rf32_wdata;
  logic rf32_ren;
  logic [4:0] rf32_raddr;
  logic [45:0] rf32_rdata;

  fde_lane_stage #(
    .DELAY(32),
    .IN_W(17),
    .OUT_W(18),
    .SHIFT(0),
    .ROTATE(1),
    .NEXT_LEAD(1)
  ) u_stage4 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage4_start),
    .x(stage3_out),
    .delayed(stage4_delayed),
    .sum(stage4_out),
    .feedback(stage4_feedback),
    .running(running[4]),
    .next_start(twiddle2_start)
  );

  fde_lane_word_delay #(
    .SAMPLE_W(36),
    .WORD_W(46),
    .ADDR_W(5),
    .LENGTH(31)
  ) u_delay32 (
    .clk(lane_clk),
    .rst(port_rst),
    .feedback(stage4_feedback),
    .delayed(stage4_delayed),
    .wen(rf32_wen),
    .waddr(rf32_waddr),
    .wdata(rf32_wdata),
    .ren(rf32_ren),
    .raddr(rf32_raddr),
    .rdata(rf32_rdata)
  );

  fde_rf_32x46 u_rf32 (
    .clk(lane_clk),
    .wen(rf32_wen),
    .waddr(rf32_waddr),
    .wdata(rf32_wdata),
    .ren(rf32_ren),
    .raddr(rf32_raddr),
    .rdata(rf32_rdata)
  );

  // twiddle 2
  logic [35:0] twiddle2_out;
  logic stage5_start;

  fde_lane_twiddle #(
    .W(18),
    .SIZE(128),
    .NEXT_LEAD(0)
  ) u_twiddle2 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(twiddle2_start),
    .x(stage4_out),
    .y(twiddle2_out),
    .running(running[5]),
    .next_start(stage5_start)
  );

  // stage 5, delay 16
  logic [37:0] stage5_out;
  logic [37:0] stage5_feedback;
  logic [37:0] stage5_delayed;
  logic stage6_start;

  fde_lane_stage #(
    .DELAY(16),
    .IN_W(18),
    .OUT_W(19),
    .SHIFT(0),
    .ROTATE(0),
    .NEXT_LEAD(0)
  ) u_stage5 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage5_start),
    .x(twiddle2_out),
    .delayed(stage5_delayed),
    .sum(stage5_out),
    .feedback(stage5_feedback),
    .running(running[6]),
    .next_start(stage6_start)
  );

  fde_lane_flop_delay #(
    .W(38),
    .LENGTH(15)
  ) u_delay16 (
    .clk(lane_clk),
    .feedback(stage5_feedback),
    .delayed(stage5_delayed)
  );

  // stage 6, delay 8
  logic [39:0] stage6_out;
  logic [39:0] stage6_feedback;
  logic [39:0] stage6_delayed;
  logic twiddle3_start;

  fde_lane_stage #(
    .DELAY(8),
    .IN_W(19),
    .OUT_W(20),
    .SHIFT(0),
    .ROTATE(1),
    .NEXT_LEAD(1)
  ) u_stage6 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage6_start),
    .x(stage5_out),
    .delayed(stage6_delayed),
    .sum(stage6_out),
    .feedback(stage6_feedback),
    .running(running[7]),
    .next_start(twiddle3_start)
  );

  fde_lane_flop_delay #(
    .W(40),
    .LENGTH(7)
  ) u_delay8 (
    .clk(lane_clk),
    .feedback(stage6_feedback),
    .delayed(stage6_delayed)
  );

  // twiddle 3
  logic [39:0] twiddle3_out;
  logic stage7_start;

  fde_lane_twiddle #(
    .W(20),
    .SIZE(32),
    .NEXT_LEAD(0)
  ) u_twiddle3 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(twiddle3_start),
    .x(stage6_out),
    .y(twiddle3_out),
    .running(running[8]),
    .next_start(stage7_start)
  );

  // stage 7, delay 4
  logic [41:0] stage7_out;
  logic [41:0] stage7_feedback;
  logic [41:0] stage7_delayed;
  logic stage8_start;

  fde_lane_stage #(
    .DELAY(4),
    .IN_W(20),
    .OUT_W(21),
    .SHIFT(0),
    .ROTATE(0),
    .NEXT_LEAD(0)
  ) u_stage7 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage7_start),
    .x(twiddle3_out),
    .delayed(stage7_delayed),
    .sum(stage7_out),
    .feedback(stage7_feedback),
    .running(running[9]),
    .next_start(stage8_start)
  );

  fde_lane_flop_delay #(
    .W(42),
    .LENGTH(3)
  ) u_delay4 (
    .clk(lane_clk),
    .feedback(stage7_feedback),
    .delayed(stage7_delayed)
  );

  // stage 8, delay 2
  logic [43:0] stage8_out;
  logic [43:0] stage8_feedback;
  logic [43:0] stage8_delayed;
  logic twiddle4_start;

  fde_lane_stage #(
    .DELAY(2),
    .IN_W(21),
    .OUT_W(22),
    .SHIFT(0),
    .ROTATE(1),
    .NEXT_LEAD(1)
  ) u_stage8 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage8_start),
    .x(stage7_out),
    .delayed(stage8_delayed),
    .sum(stage8_out),
    .feedback(stage8_feedback),
    .running(running[10]),
    .next_start(twiddle4_start)
  );

  fde_lane_flop_delay #(
    .W(44),
    .LENGTH(1)
  ) u_delay2 (
    .clk(lane_clk),
    .feedback(stage8_feedback),
    .delayed(stage8_delayed)
  );

  // twiddle 4
  logic [43:0] twiddle4_out;
  logic stage9_start;

  fde_lane_twiddle #(
    .W(22),
    .SIZE(8),
    .NEXT_LEAD(0)
  ) u_twiddle4 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(twiddle4_start),
    .x(stage8_out),
    .y(twiddle4_out),
    .running(running[11]),
    .next_start(stage9_start)
  );

  // stage 9, delay 1, the feedback register alone
  logic [45:0] stage9_out;
  logic [45:0] stage9_feedback;
  logic output_start;

  // the output count follows the rounding register, one cycle after the stage output
  fde_lane_stage #(
    .DELAY(1),
    .IN_W(22),
    .OUT_W(23),
    .SHIFT(0),
    .ROTATE(0),
    .NEXT_LEAD(-1)
  ) u_stage9 (
    .clk(lane_clk),
    .rst(port_rst),
    .start(stage9_start),
    .x(twiddle4_out),
    .delayed(stage9_feedback),
    .sum(stage9_out),
    .feedback(stage9_feedback),
    .running(running[12]),
    .next_start(output_start)
  );

  // output rounding
  logic [23:0] sum_i;
  logic [23:0] sum_q;
  logic [19:0] rounded_i;
  logic [19:0] rounded_q;

  assign sum_i = {stage9_out[22], stage9_out[22:0]} + 24'd8;
  assign sum_q = {stage9_out[45], stage9_out[45:23]} + 24'd8;

  always_ff @(posedge lane_clk) begin
    rounded_i <= sum_i[23:4];
    rounded_q <= sum_q[23:4];
  end

  function automatic logic [15:0] saturate16(input logic [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) begin
      return value[15:0];
    end else if (value[19]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  // output frame and tags
  logic output_running;
  logic [8:0] output_position;
  fde_pkg::tag_t tag_slot [2];
  fde_pkg::tag_t next_tag;
  logic tag_write;
  logic tag_read;

  fde_lane_count #(
    .NEXT(0)
  ) u_output_count (
    .clk(lane_clk),
    .rst(port_rst),
    .start(output_start),
    .running(output_running),
    .position(output_position),
    .next_start()
  );

  assign running[13] = output_running;

  // two frames at most are in the pipe, so two tag slots suffice
  always_ff @(posedge lane_clk) begin
    if (port_first) begin
      tag_slot[tag_write] <= port_tag;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (port_rst) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (port_first) begin
        tag_write <= ~tag_write;
      end
      if (output_start) begin
        tag_read <= ~tag_read;
      end
    end
  end

  // next_tag changes one cycle ahead of out_tag, as the first sample reaches the rounding register
  always_ff @(posedge lane_clk) begin
    if (output_start) begin
      next_tag <= tag_slot[tag_read];
    end
    out_tag <= next_tag;
  end

  always_ff @(posedge lane_clk) begin
    if (port_rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= output_running;
      out_first <= output_running && output_position == 9'd0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (next_tag.inverse) begin
      out_data <= {saturate16(rounded_i), saturate16(rounded_q)};
    end else begin
      out_data <= {saturate16(rounded_q), saturate16(rounded_i)};
    end
  end

endmodule
