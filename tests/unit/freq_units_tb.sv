`timescale 1ps / 1ps

module freq_units_tb;

  import fde_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #357 clk = !clk;

  // lanes
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0][31:0] lane_data;
  tag_t [LANES-1:0]       lane_tag;

  // weight pass
  logic        wp_start = 1'b0;
  logic        wp_bank = 1'b0;
  logic        wp_wbank = 1'b0;
  logic        wp_fresh = 1'b0;
  logic [2:0]  wp_avg_shift = '0;
  logic [31:0] wp_sigma2 = '0;
  logic        wp_done;

  // combine and inverse read
  logic        cb_start = 1'b0;
  logic        cb_bank = 1'b0;
  logic        cb_wbank = 1'b0;
  logic        cb_slot = 1'b0;
  logic        cb_done;
  logic        inv_rd_start = 1'b0;
  logic        inv_rd_slot = 1'b0;
  logic        inv_valid;
  logic        inv_first;
  logic [31:0] inv_data;

  // core access
  logic        ca_req = 1'b0;
  logic        ca_we = 1'b0;
  logic        ca_sel = 1'b0;
  logic [10:0] ca_addr = '0;
  logic [31:0] ca_wdata = '0;
  logic [3:0]  ca_wstrb = '0;
  logic        ca_ack;
  logic [31:0] ca_rdata;

  // between the units
  logic [1:0]        wp_spec_req;
  logic              wp_spec_bank;
  logic [1:0]        wp_spec_half;
  logic [6:0]        wp_spec_word;
  logic [1:0]        wp_spec_grant;
  logic              cb_spec_req;
  logic              cb_spec_bank;
  logic [1:0]        cb_spec_branch;
  logic [6:0]        cb_spec_word;
  logic              cb_spec_grant;
  logic [3:0][127:0] spec_rdata;
  logic [3:0]        weight_busy;
  logic              cb_weight_read;
  logic              cb_weight_bank;
  logic [1:0]        cb_weight_branch;
  logic [6:0]        cb_weight_word;
  logic [3:0][127:0] weight_rdata;

  fde_spec_store u_spec (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .wp_spec_req(wp_spec_req),
    .wp_spec_bank(wp_spec_bank),
    .wp_spec_half(wp_spec_half),
    .wp_spec_word(wp_spec_word),
    .wp_spec_grant(wp_spec_grant),
    .cb_spec_req(cb_spec_req),
    .cb_spec_bank(cb_spec_bank),
    .cb_spec_branch(cb_spec_branch),
    .cb_spec_word(cb_spec_word),
    .cb_spec_grant(cb_spec_grant),
    .spec_rdata(spec_rdata)
  );

  fde_weight u_weight (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .wp_start(wp_start),
    .wp_bank(wp_bank),
    .wp_wbank(wp_wbank),
    .wp_fresh(wp_fresh),
    .wp_avg_shift(wp_avg_shift),
    .wp_sigma2(wp_sigma2),
    .wp_done(wp_done),
    .wp_spec_req(wp_spec_req),
    .wp_spec_bank(wp_spec_bank),
    .wp_spec_half(wp_spec_half),
    .wp_spec_word(wp_spec_word),
    .wp_spec_grant(wp_spec_grant),
    .spec_rdata(spec_rdata),
    .weight_busy(weight_busy),
    .cb_weight_read(cb_weight_read),
    .cb_weight_bank(cb_weight_bank),
    .cb_weight_branch(cb_weight_branch),
    .cb_weight_word(cb_weight_word),
    .weight_rdata(weight_rdata),
    .ca_req(ca_req),
    .ca_we(ca_we),
    .ca_sel(ca_sel),
    .ca_addr(ca_addr),
    .ca_wdata(ca_wdata),
    .ca_wstrb(ca_wstrb),
    .ca_ack(ca_ack),
    .ca_rdata(ca_rdata)
  );

  fde_combine u_combine (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .cb_start(cb_start),
    .cb_bank(cb_bank),
    .cb_wbank(cb_wbank),
    .cb_slot(cb_slot),
    .cb_done(cb_done),
    .cb_spec_req(cb_spec_req),
    .cb_spec_bank(cb_spec_bank),
    .cb_spec_branch(cb_spec_branch),
    .cb_spec_word(cb_spec_word),
    .cb_spec_grant(cb_spec_grant),
    .spec_rdata(spec_rdata),
    .weight_busy(weight_busy),
    .cb_weight_read(cb_weight_read),
    .cb_weight_bank(cb_weight_bank),
    .cb_weight_branch(cb_weight_branch),
    .cb_weight_word(cb_weight_word),
    .weight_rdata(weight_rdata),
    .inv_rd_start(inv_rd_start),
    .inv_rd_slot(inv_rd_slot),
    .inv_valid(inv_valid),
    .inv_first(inv_first),
    .inv_data(inv_data)
  );

  // a combine must be done within 512 bins and a 64-cycle pipeline of its start, two cycles a bin at one lane
  localparam int COMBINE_BUDGET = (LANES == 1 ? 1024 : 512) + 64;

  // results, optionally written out for an outside model
  int passed = 0;
  int failed = 0;
  int dump = 0;

  task automatic check(input string what, input longint got, input longint want);
    got = got & 64'hffff_ffff;
    want = want & 64'hffff_ffff;
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("MISMATCH %s: got %0d want %0d", what, got, want);
      end
    end
  endtask

  // expected values, on lane positions
  function automatic int bitrev9(input int x);
    int y;
    y = 0;
    for (int i = 0; i < 9; i++) begin
      y |= ((x >> i) & 1) << (8 - i);
    end
    return y;
  endfunction

  function automatic longint sat(input longint x, input int bits);
    longint top;
    top = (longint'(1) << (bits - 1)) - 1;
    return x > top ? top : (x < -top - 1 ? -top - 1 : x);
  endfunction

  function automatic longint rnd(input longint x, input int s);
    return s == 0 ? x : (x + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic int pack(input longint i, input longint q);
    return {16'(q), 16'(i)};
  endfunction

  function automatic longint real_part(input int x);
    return longint'($signed(x[15:0]));
  endfunction

  function automatic longint imag_part(input int x);
    return longint'($signed(x[31:16]));
  endfunction

  function automatic int model_hn(input int y, input int r);
    return pack(sat(rnd(real_part(y) * real_part(r) - imag_part(y) * imag_part(r), 12), 16),
                sat(rnd(real_part(y) * imag_part(r) + imag_part(y) * real_part(r), 12), 16));
  endfunction

  function automatic int model_average(input int h, input int hn, input int a);
    return pack(sat(real_part(h) + rnd(real_part(hn) - real_part(h), a), 16),
                sat(imag_part(h) + rnd(imag_part(hn) - imag_part(h), a), 16));
  endfunction

  function automatic longint seed(input int index);
    longint divisor;
    divisor = 32768 + 256 * index + 128;
    return ((longint'(1) << 25) + divisor) / (2 * divisor);
  endfunction

  // weights of one position from the four estimates
  function automatic void model_weights(input int h [4], input longint sigma2, output int w [4]);
    longint e;
    longint m;
    longint r0;
    longint r1;
    longint error;
    int     p;
    e = sigma2 + 1;
    for (int b = 0; b < 4; b++) begin
      e += real_part(h[b]) * real_part(h[b]) + imag_part(h[b]) * imag_part(h[b]);
    end
    p = 0;
    while ((e >> (p + 1)) != 0) begin
      p++;
    end
    m = p >= 15 ? e >> (p - 15) : e << (15 - p);
    r0 = 128 * seed(int'((m >> 8) & 127));
    error = (longint'(1) << 32) - m * r0;
    r1 = sat((r0 * error) >>> 31, 18);
    r1 = r1 < 0 ? 0 : r1;
    for (int b = 0; b < 4; b++) begin
      longint ci;
      longint cq;
      ci = real_part(h[b]) * r1;
      cq = -imag_part(h[b]) * r1;
      if (p >= 10) begin
        w[b] = pack(sat(rnd(ci, p - 10), 16), sat(rnd(cq, p - 10), 16));
      end else begin
        w[b] = pack(sat(ci <<< (10 - p), 16), sat(cq <<< (10 - p), 16));
      end
    end
  endfunction

  // stimulus and expected state
  int spectra [4][4][512];      // block, branch, lane position
  int reference [512];          // software bin order
  int estimate [4][512];
  int weights [2][4][512];      // bank, branch, lane position
  int seed_value;

  function automatic int random_value();
    int size;
    size = $urandom_range(0, 9);
    if (size == 0) begin
      return $urandom_range(0, 1) ? 32767 : -32768;
    end else if (size < 3) begin
      return int'($urandom_range(0, 127)) - 64;
    end
    return int'($urandom_range(0, 16383)) - 8192;
  endfunction

  function automatic int random_sample();
    return pack(random_value(), random_value());
  endfunction

  // lane frames, driven at the falling edge of the cycle count
  typedef struct {
    int   start;
    int   lane;
    tag_t tag;
    int   block;
  } frame_t;

  frame_t frames [$];
  int     now = 0;

  always @(posedge clk) begin
    now <= now + 1;
  end

  always @(negedge clk) begin
    lane_valid = '0;
    lane_first = '0;
    lane_data = '0;
    lane_tag = '0;
    foreach (frames[f]) begin
      if (now >= frames[f].start && now < frames[f].start + 512) begin
        lane_valid[frames[f].lane] = 1'b1;
        lane_first[frames[f].lane] = now == frames[f].start;
        lane_data[frames[f].lane] = frames[f].tag.inverse ? 32'hdead_beef
                                  : spectra[frames[f].block][frames[f].tag.branch][now - frames[f].start];
        lane_tag[frames[f].lane] = frames[f].tag;
      end
    end
  end

  // the four forward frames of a block, spread evenly over the lanes as at the rated rate;
  // returns the first output of branch 3
  int spacing = LANES == 1 ? 512 : (LANES == 2 ? 256 : 171);

  function automatic int send_block(input int block, input logic bank, input logic pilot, input int at);
    for (int b = 0; b < 4; b++) begin
      frame_t f;
      f.start = at + b * spacing;
      f.lane = b % LANES;
      f.tag = '{inverse: 1'b0, pilot: pilot, branch: 2'(b), bank: bank, block: 3'(block)};
      f.block = block;
      frames.push_back(f);
    end
    return at + 3 * spacing;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // core access, four-phase
  task automatic access(input logic write, input logic select, input int address, input int data,
                        input logic [3:0] strobe, output int rdata);
    @(negedge clk);
    ca_req = 1'b1;
    ca_we = write;
    ca_sel = select;
    ca_addr = 11'(address);
    ca_wdata = data;
    ca_wstrb = strobe;
    while (!ca_ack) @(negedge clk);
    rdata = ca_rdata;
    ca_req = 1'b0;
    while (ca_ack) @(negedge clk);
  endtask

  function automatic int merge(input int old, input int data, input logic [3:0] strobe);
    int value;
    value = old;
    for (int i = 0; i < 4; i++) begin
      if (strobe[i]) begin
        value[8 * i +: 8] = data[8 * i +: 8];
      end
    end
    return value;
  endfunction

  // one weight pass on a block already in the store; also updates the expected state
  int pass_cycles;
  int pass_end;
  int last_grant;
  int last_weight_write;
  int reference_in_pass [int];

  always @(posedge clk) begin
    if (|wp_spec_grant) begin
      last_grant <= now;
    end
    if (|weight_busy) begin
      last_weight_write <= now;
    end
  end

  task automatic run_pass(input int block, input logic bank, input logic wbank, input logic fresh,
                          input int avg_shift, input longint sigma2, input int start_at);
    int started;
    while (now < start_at) @(posedge clk);
    @(negedge clk);
    wp_bank = bank;
    wp_wbank = wbank;
    wp_fresh = fresh;
    wp_avg_shift = 3'(avg_shift);
    wp_sigma2 = 32'(sigma2);
    wp_start = 1'b1;
    started = now;
    @(negedge clk);
    wp_start = 1'b0;
    for (int n = 0; n < 512; n++) begin
      int h [4];
      int w [4];
      for (int b = 0; b < 4; b++) begin
        int hn;
        hn = model_hn(spectra[block][b][n], reference_in_pass.exists(bitrev9(n)) ? reference_in_pass[bitrev9(n)]
                                                                                  : reference[bitrev9(n)]);
        estimate[b][n] = fresh ? hn : model_average(estimate[b][n], hn, avg_shift);
        h[b] = estimate[b][n];
      end
      model_weights(h, sigma2, w);
      for (int b = 0; b < 4; b++) begin
        weights[wbank][b][n] = w[b];
      end
    end
    while (!wp_done) @(posedge clk);
    pass_cycles = now - started;
    pass_end = now;
    $display("pass of block %0d: %0d cycles from start to done, %0d from the last spectra read to the last weight write",
             block, pass_cycles, last_weight_write - last_grant);
    if (dump != 0) begin
      foreach (reference_in_pass[k]) begin
        $fdisplay(dump, "pass_reference %0d %0d", k, 32'(reference_in_pass[k]));
      end
      $fdisplay(dump, "pass %0d %0d %0d %0d %0d", block, wbank, fresh, avg_shift, sigma2);
    end
  endtask

  // compare the macros with the expected estimates and weights
  task automatic check_pass(input logic wbank);
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 512; n++) begin
        logic [63:0]  est_word;
        logic [127:0] weight_word;
        case (b)
          0: est_word = u_weight.u_sram_est0.u_macro.mem[n / 2];
          1: est_word = u_weight.u_sram_est1.u_macro.mem[n / 2];
          2: est_word = u_weight.u_sram_est2.u_macro.mem[n / 2];
          default: est_word = u_weight.u_sram_est3.u_macro.mem[n / 2];
        endcase
        case ({wbank, b[0]})
          2'd0: weight_word = u_weight.u_sram_wt_b0_p0.u_macro.mem[{b[1], 7'(n / 4)}];
          2'd1: weight_word = u_weight.u_sram_wt_b0_p1.u_macro.mem[{b[1], 7'(n / 4)}];
          2'd2: weight_word = u_weight.u_sram_wt_b1_p0.u_macro.mem[{b[1], 7'(n / 4)}];
          default: weight_word = u_weight.u_sram_wt_b1_p1.u_macro.mem[{b[1], 7'(n / 4)}];
        endcase
        if (dump != 0) begin
          $fdisplay(dump, "estimate %0d %0d %0d", b, n, est_word[32 * (n % 2) +: 32]);
          $fdisplay(dump, "weight %0d %0d %0d %0d", wbank, b, n, weight_word[32 * (n % 4) +: 32]);
        end
        check($sformatf("estimate b%0d n%0d", b, n), longint'(est_word[32 * (n % 2) +: 32]),
              longint'(32'(estimate[b][n])));
        check($sformatf("weight b%0d n%0d", b, n), longint'(weight_word[32 * (n % 4) +: 32]),
              longint'(32'(weights[wbank][b][n])));
      end
    end
  endtask

  // expected combined spectrum, natural order
  function automatic int model_combined(input int block, input logic wbank, input int k);
    longint zi;
    longint zq;
    int     n;
    n = bitrev9(k);
    zi = 0;
    zq = 0;
    for (int b = 0; b < 4; b++) begin
      int w;
      int y;
      w = weights[wbank][b][n];
      y = spectra[block][b][n];
      zi += real_part(w) * real_part(y) - imag_part(w) * imag_part(y);
      zq += real_part(w) * imag_part(y) + imag_part(w) * real_part(y);
    end
    return pack(sat(rnd(zi, 14), 16), sat(rnd(zq, 14), 16));
  endfunction

  // inverse read of a slot, checked against a block combined with a weight bank
  task automatic read_inverse(input logic slot, input int block, input logic wbank);
    int start;
    @(negedge clk);
    inv_rd_slot = slot;
    inv_rd_start = 1'b1;
    start = now;
    @(negedge clk);
    inv_rd_start = 1'b0;
    while (now < start + RD_LAT) begin
      check("inverse early", inv_valid, 0);
      @(negedge clk);
    end
    for (int k = 0; k < 512; k++) begin
      check("inverse valid", inv_valid, 1);
      check("inverse first", inv_first, k == 0);
      check($sformatf("combined bin %0d", k), longint'(inv_data), longint'(32'(model_combined(block, wbank, k))));
      if (dump != 0) begin
        $fdisplay(dump, "combined %0d %0d %0d %0d", block, wbank, k, inv_data);
      end
      @(negedge clk);
    end
    check("inverse end", inv_valid, 0);
  endtask

  // accesses to the pilot reference during the pass, and an estimate read that must wait
  int access_log [$];
  int access_idle [2];
  int access_longest [2];

  // a bin at lane position 4 is read as the pass starts, one at position 500 late in the pass
  int changed_early;
  int changed_late;
  int changed_value [2];

  task automatic access_during_pass();
    int rdata;
    int asked;
    access_longest = '{0, 0};
    for (int i = 0; i < 12; i++) begin
      int k;
      logic [3:0] strobe;
      k = $urandom_range(0, 511);
      strobe = 4'($urandom_range(0, 15));
      asked = now;
      access(1'b0, 1'b0, k, 0, 4'h0, rdata);
      access_longest[0] = now - asked > access_longest[0] ? now - asked : access_longest[0];
      check($sformatf("reference read %0d", k), rdata, reference[k]);
      // writing back the same bytes leaves the pass undisturbed
      asked = now;
      access(1'b1, 1'b0, k, reference[k], strobe, rdata);
      access_longest[1] = now - asked > access_longest[1] ? now - asked : access_longest[1];
    end
    access(1'b1, 1'b0, changed_late, changed_value[1], 4'hf, rdata);
    access(1'b1, 1'b0, changed_early, changed_value[0], 4'hf, rdata);
    asked = now;
    access(1'b0, 1'b1, 512 + 291, 0, 4'h0, rdata);
    access_log.push_back(asked);
    access_log.push_back(now);
    access_log.push_back(rdata);
  endtask

  task automatic pass_beside_combine();
    int started;
    cb_bank = 1'b0;
    cb_wbank = 1'b1;
    cb_slot = 1'b0;
    fork
      run_pass(2, 1'b0, 1'b0, 1'b0, 2, 4096, now + 2);
      begin
        wait_cycles(5);
        pulse(cb_start);
        started = now;
        while (!cb_done) @(posedge clk);
        $display("combine beside a pass: %0d cycles from start to done", now - started);
      end
    join
  endtask

  initial begin
    int rdata;
    int tail;
    int at;
    int combine_started;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    void'($value$plusargs("spacing=%d", spacing));
    void'($urandom(seed_value));
    for (int block = 0; block < 4; block++) begin
      for (int b = 0; b < 4; b++) begin
        for (int n = 0; n < 512; n++) begin
          spectra[block][b][n] = random_sample();
        end
      end
    end
    for (int k = 0; k < 512; k++) begin
      reference[k] = random_sample();
    end
    begin
      string path;
      if ($value$plusargs("dump=%s", path)) begin
        dump = $fopen(path, "w");
        for (int block = 0; block < 4; block++) begin
          for (int b = 0; b < 4; b++) begin
            for (int n = 0; n < 512; n++) begin
              $fdisplay(dump, "spectrum %0d %0d %0d %0d", block, b, n, 32'(spectra[block][b][n]));
            end
          end
        end
        for (int k = 0; k < 512; k++) begin
          $fdisplay(dump, "reference %0d %0d", k, 32'(reference[k]));
        end
      end
    end

    // reset
    wait_cycles(5);
    @(negedge clk);
    rst = 1'b0;

    // pilot reference, byte by byte for part of it
    for (int k = 0; k < 512; k++) begin
      if (k % 7 == 0) begin
        access(1'b1, 1'b0, k, 32'h5a5a_5a5a, 4'hf, rdata);
        access(1'b1, 1'b0, k, reference[k], 4'b0101, rdata);
        access(1'b1, 1'b0, k, reference[k], 4'b1010, rdata);
      end else begin
        access(1'b1, 1'b0, k, reference[k], 4'hf, rdata);
      end
    end
    for (int k = 0; k < 512; k += 37) begin
      access(1'b0, 1'b0, k, 0, 4'h0, rdata);
      check($sformatf("reference %0d", k), rdata, reference[k]);
    end

    // access times to the pilot reference while no pass runs
    for (int write = 0; write < 2; write++) begin
      int asked;
      asked = now;
      access(1'(write), 1'b0, 3, reference[3], 4'hf, rdata);
      access_idle[write] = now - asked;
    end
    $display("pilot reference read and write while idle: %0d and %0d cycles from request to acknowledge",
             access_idle[0], access_idle[1]);

    // first pilot takes Hn outright; two reference words change during it, one before the pass
    // reads it and one after
    changed_early = bitrev9(4);
    changed_late = bitrev9(500);
    changed_value[0] = random_sample();
    changed_value[1] = random_sample();
    reference_in_pass[changed_late] = changed_value[1];
    at = now + 20;
    tail = send_block(0, 1'b0, 1'b1, at);
    fork
      run_pass(0, 1'b0, 1'b0, 1'b1, 0, longint'($urandom_range(0, 65535)), tail + 32);
      begin
        while (now < tail + 40) @(posedge clk);
        access_during_pass();
      end
    join
    check_pass(1'b0);
    $display("pilot reference read and write during a pass: at most %0d and %0d cycles from request to acknowledge",
             access_longest[0], access_longest[1]);
    // the pass leaves the macro free at least every other cycle
    check("reference read wait during the pass", access_longest[0] <= access_idle[0] + 1, 1);
    check("reference write wait during the pass", access_longest[1] <= access_idle[1] + 2, 1);
    $display("estimate read during a pass: %0d cycles from request to acknowledge", access_log[1] - access_log[0]);
    check("estimate read waited for the pass", access_log[1] >= pass_end, 1);
    check("estimate read", access_log[2], estimate[1][bitrev9(291)]);
    reference_in_pass.delete();
    reference[changed_early] = changed_value[0];
    reference[changed_late] = changed_value[1];
    if (dump != 0) begin
      $fdisplay(dump, "reference %0d %0d", changed_early, 32'(changed_value[0]));
      $fdisplay(dump, "reference %0d %0d", changed_late, 32'(changed_value[1]));
    end
    access(1'b0, 1'b0, changed_early, 0, 4'h0, rdata);
    check("reference written during the pass", rdata, changed_value[0]);
    access(1'b0, 1'b0, changed_late, 0, 4'h0, rdata);
    check("reference written during the pass", rdata, changed_value[1]);

    // second pilot averages
    at = now + 100;
    tail = send_block(1, 1'b1, 1'b1, at);
    run_pass(1, 1'b1, 1'b1, 1'b0, $urandom_range(0, 7), {$urandom(), $urandom()} & 64'hffff_ffff, tail + 32);
    check_pass(1'b1);
    for (int i = 0; i < 16; i++) begin
      int b;
      int k;
      b = $urandom_range(0, 3);
      k = $urandom_range(0, 511);
      access(1'b0, 1'b1, b * 512 + k, 0, 4'h0, rdata);
      check($sformatf("estimate read b%0d k%0d", b, k), rdata, estimate[b][bitrev9(k)]);
    end
    access(1'b1, 1'b1, 5, 0, 4'hf, rdata);

    // data block 2 in bank 0, combined with bank 1 into slot 0
    at = now + 100;
    tail = send_block(2, 1'b0, 1'b0, at);
    while (now < tail + 512 + 8) @(posedge clk);
    cb_bank = 1'b0;
    cb_wbank = 1'b1;
    cb_slot = 1'b0;
    pulse(cb_start);
    combine_started = now;

    // data block 3 arrives in bank 1 while block 2 combines, and lane 0 then carries an inverse
    at = now + 10;
    tail = send_block(3, 1'b1, 1'b0, at);
    begin
      frame_t f;
      f.start = at + 512 + (LANES == 1 ? 1536 : (LANES == 2 ? 512 : 513));
      f.lane = 0;
      f.tag = '{inverse: 1'b1, pilot: 1'b0, branch: 2'd0, bank: 1'b1, block: 3'd0};
      f.block = 0;
      frames.push_back(f);
    end
    while (!cb_done) @(posedge clk);
    $display("combine: %0d cycles from start to done", now - combine_started);
    check("combine length", now - combine_started <= COMBINE_BUDGET, 1);

    // block 3 combines with bank 0 into slot 1 while slot 0 is read
    while (now < tail + 512 + 8) @(posedge clk);
    cb_bank = 1'b1;
    cb_wbank = 1'b0;
    cb_slot = 1'b1;
    fork
      begin
        pulse(cb_start);
        combine_started = now;
      end
      read_inverse(1'b0, 2, 1'b1);
    join
    while (!cb_done) @(posedge clk);
    $display("combine beside an inverse read: %0d cycles from start to done", now - combine_started);
    check("combine length beside an inverse read", now - combine_started <= COMBINE_BUDGET, 1);
    read_inverse(1'b1, 3, 1'b0);

    // a pass and a combine on the same spectra bank: the combine waits for its slots
    pass_beside_combine();
    check_pass(1'b0);
    read_inverse(1'b0, 2, 1'b1);

    // a core reset in the middle of a pass, then a fresh pass
    @(negedge clk);
    wp_bank = 1'b1;
    wp_wbank = 1'b1;
    wp_fresh = 1'b0;
    wp_start = 1'b1;
    @(negedge clk);
    wp_start = 1'b0;
    wait_cycles(200);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(3);
    @(negedge clk);
    rst = 1'b0;
    at = now + 10;
    tail = send_block(3, 1'b1, 1'b1, at);
    while (now < tail + 32) begin
      @(negedge clk);
      check("no pass end after the reset", wp_done, 0);
    end
    run_pass(3, 1'b1, 1'b1, 1'b1, 0, 0, tail + 32);
    check_pass(1'b1);

    wait_cycles(10);
    if (dump != 0) begin
      $fclose(dump);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
