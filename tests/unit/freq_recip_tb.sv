`timescale 1ps / 1ps

module freq_recip_tb;

  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic [34:0] energy;
  logic [16:0] recip;
  logic [5:0]  exponent;

  always #357 clk = !clk;

  fde_recip dut (
    .clk(clk),
    .energy(energy),
    .recip(recip),
    .exponent(exponent)
  );

  // expected values, step by step in plain integer arithmetic
  function automatic longint seed(input int index);
    longint divisor;
    divisor = 32768 + 256 * index + 128;
    return ((longint'(1) << 25) + divisor) / (2 * divisor);
  endfunction

  function automatic int log2_floor(input longint x);
    int p;
    p = 0;
    while ((x >> (p + 1)) != 0) begin
      p++;
    end
    return p;
  endfunction

  function automatic longint mantissa(input longint x);
    int p;
    p = log2_floor(x);
    return p >= 15 ? x >> (p - 15) : x << (15 - p);
  endfunction

  function automatic longint model_recip(input longint x);
    longint m;
    longint r0;
    longint e;
    longint r1;
    m = mantissa(x);
    r0 = 128 * seed(int'((m >> 8) & 127));
    e = (longint'(1) << 32) - m * r0;
    r1 = (r0 * e) >>> 31;
    if (r1 < 0) begin
      r1 = 0;
    end
    if (r1 > 131071) begin
      r1 = 131071;
    end
    return r1;
  endfunction

  // every mantissa at a random exponent of 15 or more, the edges, and random values
  longint stimulus [$];
  int     passed = 0;
  int     failed = 0;
  real    worst = 0.0;
  longint worst_energy = 0;

  initial begin
    longint x;
    int     seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($urandom(seed_value));
    for (longint m = 32768; m < 65536; m++) begin
      stimulus.push_back(m << $urandom_range(0, 19));
    end
    for (int p = 0; p < 35; p++) begin
      stimulus.push_back(longint'(1) << p);
      stimulus.push_back((longint'(1) << (p + 1)) - 1);
      stimulus.push_back((longint'(1) << p) + 1);
    end
    for (int i = 0; i < 20000; i++) begin
      x = {$urandom(), $urandom()} & ((longint'(1) << $urandom_range(1, 35)) - 1);
      stimulus.push_back(x == 0 ? 1 : x);
    end
  end

  initial begin
    @(posedge clk);
    for (int cycle = 0; cycle < stimulus.size() + LATENCY; cycle++) begin
      #1;
      if (cycle >= LATENCY) begin
        longint x;
        longint want;
        real    exact;
        real    error;
        x = stimulus[cycle - LATENCY];
        want = model_recip(x);
        if (recip == 17'(want) && exponent == 6'(log2_floor(x))) begin
          passed++;
        end else begin
          failed++;
          if (failed < 10) begin
            $display("MISMATCH E=%0d recip %0d want %0d exponent %0d want %0d", x, recip, want,
                     exponent, log2_floor(x));
          end
        end
        exact = 2.0 ** 31 / real'(mantissa(x));
        error = (real'(recip) - exact) / exact;
        if (error < 0.0) begin
          error = -error;
        end
        if (error > worst) begin
          worst = error;
          worst_energy = x;
        end
      end
      if (cycle < stimulus.size()) begin
        energy = 35'(stimulus[cycle]);
      end
      @(posedge clk);
    end
    $display("reciprocal: %0d values, max relative error %e (2^%0.2f) at E=%0d", passed + failed, worst,
             $ln(worst) / $ln(2.0), worst_energy);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
