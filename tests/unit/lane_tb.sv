module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = 512;
  localparam int FRAMES = 40;
  localparam int ROUNDTRIP_ERROR = 6;

  typedef enum int {FULL, SMALL, IMPULSE, TONE, SATURATE, STEP, CORNER, ROUNDTRIP, RETURN} kind_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [31:0] in_data = '0;
  fde_pkg::tag_t in_tag = '0;
  logic out_valid;
  logic out_first;
  logic [31:0] out_data;
  fde_pkg::tag_t out_tag;

  fde_lane dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data),
    .out_tag(out_tag)
  );

  always #0.357 clk = ~clk;

  // random numbers of our own, the same in every simulator
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // reference transform, straight from the definition
  function automatic longint rnd(longint x, int s);
    if (s == 0) begin
      return x;
    end
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, int w);
    longint top;
    top = (longint'(1) <<< (w - 1)) - 1;
    if (x > top) begin
      return top;
    end
    if (x < -top - 1) begin
      return -top - 1;
    end
    return x;
  endfunction

  function automatic longint round_away(real value);
    if (value >= 0.0) begin
      return longint'($floor(value + 0.5));
    end
    return -longint'($floor(-value + 0.5));
  endfunction

  int stage_in_w [9] = '{16, 16, 16, 17, 18, 19, 20, 21, 22};
  int stage_out_w [9] = '{16, 16, 17, 18, 19, 20, 21, 22, 23};
  int stage_shift [9] = '{1, 1, 0, 0, 0, 0, 0, 0, 0};

  longint work_r [N];
  longint work_i [N];

  // a variable bound keeps the simulator from unrolling the model into a huge program
  int pair_count = 4;

  task automatic butterfly(int u, int v, int stage);
    longint sr;
    longint si;
    longint dr;
    longint di;
    sr = sat(rnd(work_r[u] + work_r[v], stage_shift[stage]), stage_out_w[stage]);
    si = sat(rnd(work_i[u] + work_i[v], stage_shift[stage]), stage_out_w[stage]);
    dr = sat(rnd(work_r[u] - work_r[v], stage_shift[stage]), stage_out_w[stage]);
    di = sat(rnd(work_i[u] - work_i[v], stage_shift[stage]), stage_out_w[stage]);
    work_r[u] = sr;
    work_i[u] = si;
    work_r[v] = dr;
    work_i[v] = di;
  endtask

  // forward transform of the work arrays in place, lane output order
  task automatic transform();
    longint swap;
    for (int p = 0; p < pair_count; p++) begin
      int size;
      int h;
      int q;
      size = N >> (2 * p);
      h = size / 2;
      q = size / 4;
      for (int g = 0; g < N; g += size) begin
        for (int n = 0; n < h; n++) begin
          butterfly(g + n, g + n + h, 2 * p);
        end
        for (int t = 0; t < 2; t++) begin
          for (int n = 0; n < q; n++) begin
            int v;
            v = g + t * h + n + q;
            if (t == 1) begin
              swap = work_r[v];
              work_r[v] = work_i[v];
              work_i[v] = sat(-swap, stage_in_w[2 * p + 1]);
            end
            butterfly(g + t * h + n, v, 2 * p + 1);
          end
        end
        for (int t = 0; t < 2; t++) begin
          for (int t2 = 0; t2 < 2; t2++) begin
            for (int n3 = 0; n3 < q; n3++) begin
              int k;
              int w;
              real angle;
              longint wr;
              longint wi;
              longint pr;
              longint pi;
              k = g + t * h + t2 * q + n3;
              w = stage_out_w[2 * p + 1];
              angle = 2.0 * 3.14159265358979323846 * (n3 * (t + 2 * t2)) / size;
              wr = round_away(16384.0 * $cos(angle));
              wi = round_away(-16384.0 * $sin(angle));
              pr = work_r[k] * wr - work_i[k] * wi;
              pi = work_r[k] * wi + work_i[k] * wr;
              work_r[k] = sat(rnd(pr, 14), w);
              work_i[k] = sat(rnd(pi, 14), w);
            end
          end
        end
      end
    end
    for (int n = 0; n < N; n += 2) begin
      butterfly(n, n + 1, 8);
    end
    for (int n = 0; n < N; n++) begin
      work_r[n] = sat(rnd(work_r[n], 4), 16);
      work_i[n] = sat(rnd(work_i[n], 4), 16);
    end
  endtask

  function automatic int bit_reverse(int m);
    int r;
    r = 0;
    for (int b = 0; b < 9; b++) begin
      r |= ((m >> b) & 1) << (8 - b);
    end
    return r;
  endfunction

  // frames
  int input_r [FRAMES][N];
  int input_i [FRAMES][N];
  int expect_r [FRAMES][N];
  int expect_i [FRAMES][N];
  fde_pkg::tag_t frame_tag [FRAMES];
  int frame_gap [FRAMES];
  int frame_start [FRAMES];
  int roundtrip_of [FRAMES];
  int last_roundtrip = 0;
  int corner_count = 0;
  int frames_made = 0;

  task automatic make_frame(int f, kind_t kind, bit inverse, int gap);
    int position;
    int bin;
    int amplitude;
    int size;
    int sign;
    real angle;
    roundtrip_of[f] = -1;
    case (kind)
      FULL: begin
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = random_range(-32768, 32767);
          input_i[f][n] = random_range(-32768, 32767);
        end
      end
      SMALL: begin
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = random_range(-3, 3);
          input_i[f][n] = random_range(-3, 3);
        end
      end
      IMPULSE: begin
        position = random_range(0, N - 1);
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = 0;
          input_i[f][n] = 0;
        end
        input_r[f][position] = (next_random() & 1) != 0 ? 32767 : -32768;
        input_i[f][position] = random_range(-32768, 32767);
      end
      TONE: begin
        bin = random_range(0, N - 1);
        amplitude = random_range(1000, 32767);
        for (int n = 0; n < N; n++) begin
          angle = 2.0 * 3.14159265358979323846 * bin * n / N;
          input_r[f][n] = int'(round_away(amplitude * $cos(angle)));
          input_i[f][n] = int'(round_away(amplitude * $sin(angle)));
        end
      end
      SATURATE: begin
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = -32768;
          input_i[f][n] = 32767;
        end
      end
      STEP: begin
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = (n < N / 2) ? 32767 : -32768;
          input_i[f][n] = (n % (N / 2) < N / 4) ? 32767 : -32768;
        end
      end
      // corners of the four quarters of a group put the 45 degree twiddle of that group into
      // saturation, one group size at a time and with both signs
      CORNER: begin
        size = N >> (2 * (corner_count % 4));
        sign = (corner_count & 4) != 0 ? -1 : 1;
        corner_count++;
        for (int n = 0; n < N; n++) begin
          case ((n % size) / (size / 4))
            0: begin
              input_r[f][n] = sign * 32767;
              input_i[f][n] = sign * 32767;
            end
            1: begin
              input_r[f][n] = -sign * 32767;
              input_i[f][n] = sign * 32767;
            end
            2: begin
              input_r[f][n] = -sign * 32767;
              input_i[f][n] = -sign * 32767;
            end
            default: begin
              input_r[f][n] = sign * 32767;
              input_i[f][n] = -sign * 32767;
            end
          endcase
        end
      end
      ROUNDTRIP: begin
        last_roundtrip = f;
        for (int n = 0; n < N; n++) begin
          input_r[f][n] = random_range(-8192, 8192);
          input_i[f][n] = random_range(-8192, 8192);
        end
      end
      RETURN: begin
        roundtrip_of[f] = last_roundtrip;
        for (int m = 0; m < N; m++) begin
          input_r[f][bit_reverse(m)] = expect_r[last_roundtrip][m];
          input_i[f][bit_reverse(m)] = expect_i[last_roundtrip][m];
        end
      end
      default: ;
    endcase
    frame_tag[f] = fde_pkg::tag_t'(next_random());
    frame_tag[f].inverse = inverse;
    frame_gap[f] = gap;

    // the inverse swaps i and q on the way in and out
    for (int n = 0; n < N; n++) begin
      work_r[n] = inverse ? longint'(input_i[f][n]) : longint'(input_r[f][n]);
      work_i[n] = inverse ? longint'(input_r[f][n]) : longint'(input_i[f][n]);
    end
    transform();
    for (int n = 0; n < N; n++) begin
      expect_r[f][n] = int'(inverse ? work_i[n] : work_r[n]);
      expect_i[f][n] = int'(inverse ? work_r[n] : work_i[n]);
    end
  endtask

  // cycle count, moved on the falling edge with the stimulus
  int cycle = 0;
  int last_start = -100000;
  int errors = 0;
  int idle_edges = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // output checks
  int out_frame = 0;
  int out_position = 0;
  int frame_errors = 0;
  int passed = 0;
  int failed = 0;
  int sample_r;
  int sample_i;
  int forward;

  always @(negedge clk) begin
    if (out_valid) begin
      if (out_frame >= frames_made) begin
        $display("ERROR cycle %0d: output with no frame in the pipe", cycle);
        errors++;
      end else begin
        if (out_position == 0 && cycle != frame_start[out_frame] + dut.LATENCY) begin
          $display("ERROR frame %0d: first output at %0d cycles, expected %0d", out_frame,
                   cycle - frame_start[out_frame], dut.LATENCY);
          frame_errors++;
        end
        if (out_first != (out_position == 0)) begin
          $display("ERROR frame %0d output %0d: out_first %0d", out_frame, out_position, out_first);
          frame_errors++;
        end
        if (out_tag != frame_tag[out_frame]) begin
          $display("ERROR frame %0d output %0d: tag %h, expected %h", out_frame, out_position,
                   out_tag, frame_tag[out_frame]);
          frame_errors++;
        end
        sample_r = int'(signed'(out_data[15:0]));
        sample_i = int'(signed'(out_data[31:16]));
        if (sample_r != expect_r[out_frame][out_position]
            || sample_i != expect_i[out_frame][out_position]) begin
          if (frame_errors < 5) begin
            $display("ERROR frame %0d output %0d: (%0d, %0d), expected (%0d, %0d)", out_frame,
                     out_position, sample_r, sample_i, expect_r[out_frame][out_position],
                     expect_i[out_frame][out_position]);
          end
          frame_errors++;
        end
        forward = roundtrip_of[out_frame];
        if (forward >= 0) begin
          if (8 * sample_r - input_r[forward][bit_reverse(out_position)] > 8 * ROUNDTRIP_ERROR
              || 8 * sample_r - input_r[forward][bit_reverse(out_position)] < -8 * ROUNDTRIP_ERROR
              || 8 * sample_i - input_i[forward][bit_reverse(out_position)] > 8 * ROUNDTRIP_ERROR
              || 8 * sample_i - input_i[forward][bit_reverse(out_position)] < -8 * ROUNDTRIP_ERROR) begin
            $display("ERROR frame %0d output %0d: round trip (%0d, %0d) from input (%0d, %0d)",
                     out_frame, out_position, sample_r, sample_i,
                     input_r[forward][bit_reverse(out_position)],
                     input_i[forward][bit_reverse(out_position)]);
            frame_errors++;
          end
        end
        out_position++;
        if (out_position == N) begin
          if (frame_errors == 0) begin
            passed++;
          end else begin
            failed++;
          end
          errors += frame_errors;
          frame_errors = 0;
          out_position = 0;
          out_frame++;
        end
      end
    end else if (out_position != 0) begin
      $display("ERROR frame %0d: out_valid fell after %0d outputs", out_frame, out_position);
      errors++;
      out_position = 0;
      out_frame++;
      failed++;
    end
  end

  // rst and in_valid as the lane takes them, from its port registers at two lanes and above
  logic lane_rst;
  logic lane_valid;

  if (fde_pkg::LANES > 1) begin : g_port
    logic port_rst = 1'b0;
    logic port_valid = 1'b0;

    always @(posedge clk) begin
      port_rst <= rst;
      port_valid <= in_valid;
    end

    assign lane_rst = port_rst;
    assign lane_valid = port_valid;
  end else begin : g_pin
    assign lane_rst = rst;
    assign lane_valid = in_valid;
  end

  // the lane clock must run on every edge that takes the reset and stop once the last frame
  // has left
  int reset_edges = 0;
  int reset_lane_edges = 0;

  always @(posedge clk) begin
    if (lane_rst) begin
      reset_edges++;
    end
  end

  always @(posedge dut.lane_clk) begin
    if (lane_rst) begin
      reset_lane_edges++;
    end
    if (!lane_rst && !lane_valid && cycle > last_start + dut.LATENCY + N + 2) begin
      idle_edges++;
    end
  end

  task automatic send_frame(int f);
    repeat (frame_gap[f]) @(negedge clk);
    frame_start[f] = cycle;
    last_start = cycle;
    for (int n = 0; n < N; n++) begin
      in_valid = 1'b1;
      in_first = (n == 0);
      in_tag = (n == 0) ? frame_tag[f] : fde_pkg::tag_t'(next_random());
      in_data = {input_i[f][n][15:0], input_r[f][n][15:0]};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = next_random();
  endtask

  // every gap forward and inverse, then a round trip with a frame between
  localparam int PLANNED = 29;
  kind_t planned_kind [PLANNED] = '{FULL, FULL, SMALL, IMPULSE, TONE, TONE, SMALL, FULL, IMPULSE,
                                    FULL, TONE, SATURATE, FULL, SMALL, FULL, SATURATE, STEP, STEP,
                                    CORNER, CORNER, CORNER, CORNER, CORNER, CORNER, CORNER, CORNER,
                                    ROUNDTRIP, FULL, RETURN};
  bit planned_inverse [PLANNED] = '{0, 1, 0, 0, 1, 0, 1, 0, 1, 1, 0, 0, 1, 0, 1, 1, 0, 1,
                                    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
  int planned_gap [PLANNED] = '{3, 0, 0, 1, 1, 7, 7, 255, 255, 256, 256, 300, 300, 1000, 1000, 0, 0,
                                0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int gaps [7] = '{0, 1, 7, 255, 256, 300, 1000};

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= seed;
      void'(next_random());
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // the last frame follows a reset in mid-frame
    for (int f = 0; f < FRAMES; f++) begin
      if (f < PLANNED) begin
        make_frame(f, planned_kind[f], planned_inverse[f], planned_gap[f]);
      end else if (f < FRAMES - 1) begin
        make_frame(f, kind_t'(next_random() % 6), (next_random() & 1) != 0, gaps[next_random() % 7]);
      end else begin
        make_frame(f, FULL, 1'b1, 20);
      end
      frames_made = f + 1;
      if (f == FRAMES - 1) begin
        repeat (1200) @(negedge clk);
        for (int n = 0; n < 300; n++) begin
          in_valid = 1'b1;
          in_first = (n == 0);
          in_data = next_random();
          @(negedge clk);
        end
        last_start = cycle;
        in_valid = 1'b0;
        in_first = 1'b0;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
      send_frame(f);
    end

    repeat (dut.LATENCY + N + 100) @(negedge clk);
    if (out_frame != FRAMES) begin
      $display("ERROR %0d of %0d frames came out", out_frame, FRAMES);
      errors++;
    end
    if (idle_edges != 0) begin
      $display("ERROR the lane clock ran for %0d cycles with no frame in the pipe", idle_edges);
      errors++;
    end
    if (reset_edges == 0 || reset_lane_edges != reset_edges) begin
      $display("ERROR the lane clock ran for %0d of the %0d reset cycles", reset_lane_edges,
               reset_edges);
      errors++;
    end
    if (dut.LATENCY <= N || dut.LATENCY > N + 64) begin
      $display("ERROR LATENCY %0d out of range", dut.LATENCY);
      errors++;
    end
    $display("lane_tb: LANES %0d, LATENCY %0d, %0d frames, %0d passed, %0d failed, %0d reset cycles, %0d errors",
             fde_pkg::LANES, dut.LATENCY, out_frame, passed, failed, reset_edges, errors);
    $display("lane_tb: pair delays of 256 and 128, %0d and %0d writes, %0d and %0d reads in %0d and %0d cycles; stage 2 started %0d times, running for %0d cycles",
             dut.u_delay256.u_pair_check.writes, dut.u_delay128.u_pair_check.writes,
             dut.u_delay256.u_pair_check.reads, dut.u_delay128.u_pair_check.reads,
             dut.u_delay256.u_pair_check.cycles, dut.u_delay128.u_pair_check.cycles,
             dut.u_stage2.u_count.u_start_check.starts, dut.u_stage2.u_count.u_start_check.running_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// A pair delay writes on one phase and reads on the other. The register file then never reads
// in a cycle that writes, and two write cycles never follow each other, which the held sample,
// the write address and the read enable rely on.
module fde_pair_delay_check (
  input logic clk,
  input logic phase,
  input logic wen,
  input logic ren
);

  int cycles = 0;
  int writes = 0;
  int reads = 0;
  logic phase_before = 1'b0;

  always @(posedge clk) begin
    cycles++;
    if (wen === 1'b1) begin
      writes++;
    end
    if (ren === 1'b1) begin
      reads++;
    end
    if (wen === 1'b1 && ren === 1'b1) begin
      $display("ERROR %m: a read in a write cycle");
      $error("read in a write cycle");
    end
    if (phase === 1'b1 && phase_before === 1'b1) begin
      $display("ERROR %m: two write cycles in a row");
      $error("two write cycles in a row");
    end
    phase_before <= phase;
  end

endmodule

// a count runs only after a start since the last reset, whatever position its reset leaves
module fde_count_start_check (
  input logic clk,
  input logic rst,
  input logic start,
  input logic running
);

  int starts = 0;
  int running_cycles = 0;
  bit started = 1'b0;

  always @(posedge clk) begin
    if (running === 1'b1) begin
      running_cycles++;
      if (!started) begin
        $display("ERROR %m: running with no start since the reset");
        $error("running with no start since the reset");
      end
    end
    if (rst === 1'b1) begin
      started = 1'b0;
    end else if (start === 1'b1) begin
      started = 1'b1;
      starts++;
    end
  end

endmodule

bind fde_lane_pair_delay fde_pair_delay_check u_pair_check (
  .clk(clk),
  .phase(phase),
  .wen(wen),
  .ren(ren)
);

bind fde_lane_count fde_count_start_check u_start_check (
  .clk(clk),
  .rst(rst),
  .start(start),
  .running(running)
);
