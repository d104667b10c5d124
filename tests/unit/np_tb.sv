`timescale 1ps/1ps

module np_tb;

  localparam int LANES = fde_pkg::LANES;
  localparam int BLOCK = 2560 / LANES;
  localparam int LEAD = 22;

  logic clk = 1'b0;

  initial begin
    forever #357 clk = !clk;
  end

  logic                             rst = 1'b1;
  logic [LANES-1:0]                 lane_valid = '0;
  logic [LANES-1:0]                 lane_first = '0;
  logic [LANES-1:0][31:0]           lane_data = '0;
  fde_pkg::tag_t [LANES-1:0]        lane_tag = '0;
  logic                             np_info_valid = 1'b0;
  fde_pkg::np_info_t                np_info = '0;
  logic                             sym_valid;
  logic [23:0]                      sym_data;
  logic                             sym_last;
  logic                             sym_ready = 1'b1;
  logic                             np_discard;
  logic [31:0]                      np_errpow;
  logic                             np_errpow_valid;

  fde_np dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .np_info_valid(np_info_valid),
    .np_info(np_info),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .sym_ready(sym_ready),
    .np_discard(np_discard),
    .np_errpow(np_errpow),
    .np_errpow_valid(np_errpow_valid)
  );

  int  checks = 0;
  int  failures = 0;
  bit  dump = 1'b0;
  int  cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference, written from the specification formulas
  function automatic int slice(input int v, input int order);
    int levels;
    int index;
    levels = 2 << order;
    index = 2 * (v >>> 6) + 1;
    if (index > levels - 1) begin
      index = levels - 1;
    end
    if (index < -(levels - 1)) begin
      index = -(levels - 1);
    end
    return 32 * index;
  endfunction

  function automatic int saturate(input longint v, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (v > top) begin
      return int'(top);
    end
    if (v < -top - 1) begin
      return int'(-top - 1);
    end
    return int'(v);
  endfunction

  typedef struct {
    int       sample_i [512];
    int       sample_q [512];
    bit       suppress;
    int       order;
    int       tap [1:3];
    int       symbol_i [384];
    int       symbol_q [384];
    longint   power;
    bit       discarded;
  } block_t;

  function automatic void reference(ref block_t b);
    int     error_i [64:447];
    int     error_q [64:447];
    longint sum;
    int     u_i;
    int     u_q;
    int     g_i;
    int     g_q;
    b.power = 0;
    for (int n = 64; n < 448; n++) begin
      error_i[n] = b.sample_i[n] - slice(b.sample_i[n], b.order);
      error_q[n] = b.sample_q[n] - slice(b.sample_q[n], b.order);
    end
    for (int n = 64; n < 448; n++) begin
      sum = 0;
      for (int k = 1; k <= 3; k++) begin
        if (n - k >= 64) begin
          sum += longint'(b.tap[k]) * error_i[n - k];
        end
      end
      u_i = saturate(longint'(b.sample_i[n]) - ((sum + 128) >>> 8), 16);
      sum = 0;
      for (int k = 1; k <= 3; k++) begin
        if (n - k >= 64) begin
          sum += longint'(b.tap[k]) * error_q[n - k];
        end
      end
      u_q = saturate(longint'(b.sample_q[n]) - ((sum + 128) >>> 8), 16);
      g_i = u_i - slice(u_i, b.order);
      g_q = u_q - slice(u_q, b.order);
      b.symbol_i[n - 64] = saturate(u_i, 12);
      b.symbol_q[n - 64] = saturate(u_q, 12);
      b.power += longint'(g_i) * g_i + longint'(g_q) * g_q;
      if (b.power > 64'hffff_ffff) begin
        b.power = 64'hffff_ffff;
      end
    end
  endfunction

  // stimulus
  int     stall_block = -1;
  bit     stall_armed = 1'b0;
  block_t blocks [$];
  int     expected [$];
  int     power_expected [$];
  int     discards = 0;
  int     extreme_share = 0;

  function automatic int draw_sample(input int order);
    int levels;
    int kind;
    levels = 2 << order;
    kind = $urandom_range(0, 99);
    if (kind < extreme_share) begin
      return $urandom_range(0, 1) ? 32767 : -32768;
    end else if (kind < 2 * extreme_share) begin
      return int'($urandom_range(0, 65535)) - 32768;
    end
    return 32 * (2 * (int'($urandom_range(0, levels - 1)) - levels / 2) + 1) + int'($urandom_range(0, 80)) - 40;
  endfunction

  function automatic int draw_tap();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      return -512;
    end else if (kind == 1) begin
      return 511;
    end
    return int'($urandom_range(0, 400)) - 200;
  endfunction

  int forced_order = -1;
  bit loud_edges = 1'b0;

  function automatic int new_block(input bit suppress);
    block_t b;
    b.suppress = suppress;
    b.order = forced_order >= 0 ? forced_order : $urandom_range(0, 3);
    for (int k = 1; k <= 3; k++) begin
      b.tap[k] = draw_tap();
    end
    for (int t = 0; t < 512; t++) begin
      b.sample_i[t] = draw_sample(b.order);
      b.sample_q[t] = draw_sample(b.order);
    end
    if (loud_edges) begin
      for (int t = 64; t < 448; t++) begin
        if (t < 67 || t > 444) begin
          b.sample_i[t] = int'($urandom_range(0, 1999)) - 1000;
          b.sample_q[t] = int'($urandom_range(0, 1999)) - 1000;
        end
      end
    end
    b.discarded = 1'b0;
    reference(b);
    blocks.push_back(b);
    return blocks.size() - 1;
  endfunction

  task automatic give_info(input int index);
    @(negedge clk);
    np_info_valid = 1'b1;
    np_info.suppress = blocks[index].suppress;
    np_info.order = 2'(blocks[index].order);
    np_info.tap1 = 10'(blocks[index].tap[1]);
    np_info.tap2 = 10'(blocks[index].tap[2]);
    np_info.tap3 = 10'(blocks[index].tap[3]);
    @(negedge clk);
    np_info_valid = 1'b0;
  endtask

  function automatic int bitrev9(input int m);
    int r;
    r = 0;
    for (int i = 0; i < 9; i++) begin
      r = (r << 1) | ((m >> i) & 1);
    end
    return r;
  endfunction

  // an inverse frame in lane output order, or a forward frame that must be ignored
  task automatic send_frame(input int lane, input int index, input bit inverse);
    int discards_before;
    for (int m = 0; m < 512; m++) begin
      @(negedge clk);
      lane_valid[lane] = 1'b1;
      lane_first[lane] = m == 0;
      lane_tag[lane].inverse = inverse;
      if (inverse) begin
        lane_data[lane] = {16'(blocks[index].sample_q[bitrev9(m)]), 16'(blocks[index].sample_i[bitrev9(m)])};
      end else begin
        lane_data[lane] = $urandom;
      end
      if (inverse && m == 0) begin
        discards_before = discards;
      end
      if (inverse && m == 511 && index == stall_block) begin
        stall_armed = 1'b1;
      end
      if (inverse && m == 4) begin
        blocks[index].discarded = discards != discards_before;
        if (!blocks[index].discarded && !blocks[index].suppress) begin
          expected.push_back(index);
          power_expected.push_back(index);
        end
        if (dump && !blocks[index].discarded && !blocks[index].suppress) begin
          $display("DUMP block %0d %0d %0d %0d %0d", index, blocks[index].order,
                   blocks[index].tap[1], blocks[index].tap[2], blocks[index].tap[3]);
          for (int t = 64; t < 448; t++) begin
            $display("DUMP s %0d %0d", blocks[index].sample_i[t], blocks[index].sample_q[t]);
          end
        end
      end
    end
    @(negedge clk);
    lane_valid[lane] = 1'b0;
    lane_first[lane] = 1'b0;
    lane_data[lane] = 'x;
  endtask

  // an inverse with its information given ahead, and maybe a forward frame beside it
  bit forward_frames = 1'b1;

  task automatic inverse_frame(input int lane, input bit suppress, output int index);
    index = new_block(suppress);
    give_info(index);
    repeat (LEAD - 2) @(negedge clk);
    fork
      send_frame(lane, index, 1'b1);
      if (LANES > 1 && forward_frames) begin
        send_frame((lane + 1) % LANES, 0, 1'b0);
      end
    join_none
  endtask

  // output checks
  int symbol_index = 0;
  int symbols_out = 0;
  int blocks_out = 0;
  int powers_out = 0;
  int run_start = 0;
  int run_cycles [$];
  int stall_left = 0;
  int stall_cycles = 0;
  int ready_percent = 100;
  int gated_edges = 0;

  always @(posedge clk) begin
    if (np_discard && !rst) begin
      discards <= discards + 1;
    end
  end

  always @(posedge dut.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [24:0] last_symbol;

  always @(posedge clk) begin
    if (!rst) begin
      if (last_valid && !last_ready) begin
        check(sym_valid && {sym_last, sym_data} == last_symbol, "symbol held until taken");
      end
      if (sym_valid && sym_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, "symbol with no block expected");
        end else begin
          int b;
          b = expected[0];
          if (symbol_index == 0) begin
            run_start = cycle;
          end
          check(sym_data == {12'(blocks[b].symbol_q[symbol_index]), 12'(blocks[b].symbol_i[symbol_index])},
                $sformatf("block %0d symbol %0d: %h, expected %h", b, symbol_index, sym_data,
                          {12'(blocks[b].symbol_q[symbol_index]), 12'(blocks[b].symbol_i[symbol_index])}));
          check(sym_last == (symbol_index == 383), "sym_last on the 384th symbol");
          if (dump) begin
            $display("DUMP y %0d %0d %0d", $signed(sym_data[11:0]), $signed(sym_data[23:12]), sym_last);
          end
          symbols_out <= symbols_out + 1;
          if (symbol_index == 383) begin
            symbol_index = 0;
            run_cycles.push_back(cycle - run_start + 1);
            void'(expected.pop_front());
            blocks_out <= blocks_out + 1;
          end else begin
            symbol_index++;
          end
        end
      end
      if (np_errpow_valid) begin
        if (power_expected.size() == 0) begin
          check(1'b0, "error power with no block expected");
        end else begin
          int b;
          b = power_expected.pop_front();
          check(np_errpow == 32'(blocks[b].power), $sformatf("block %0d error power %0d, expected %0d", b, np_errpow, blocks[b].power));
          if (dump) begin
            $display("DUMP p %0d", np_errpow);
          end
          powers_out <= powers_out + 1;
        end
      end
    end
    last_valid <= sym_valid;
    last_ready <= sym_ready;
    last_symbol <= {sym_last, sym_data};
  end

  // sym_ready: a random share, or low for a stall from the first symbol of a chosen block
  always @(negedge clk) begin
    if (stall_armed && sym_valid) begin
      stall_armed = 1'b0;
      stall_left = stall_cycles;
    end
    if (stall_left > 0) begin
      sym_ready = 1'b0;
      stall_left--;
    end else begin
      sym_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  task automatic reset_unit();
    @(negedge clk);
    if (dump) begin
      $display("DUMP reset");
    end
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expected.delete();
    power_expected.delete();
    symbol_index = 0;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || sym_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
  endtask

  // tests
  string test;
  int    seed;

  // A buffer stays busy for 908 cycles from its frame's first output when sym_ready is high
  // (512 written, 12 through the predictor, 384 symbols). The frame two block periods later
  // is checked one cycle after it arrives.
  localparam int STALL_LIMIT = 2 * BLOCK + 1 - 908;

  task automatic run_frames(input int count, input int spacing);
    int index;
    for (int k = 0; k < count; k++) begin
      inverse_frame(k % LANES, 1'b0, index);
      repeat (spacing - LEAD) @(negedge clk);
    end
  endtask

  initial begin
    int index;
    int edges;

    if (!$value$plusargs("test=%s", test)) begin
      test = "rated";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_cycles)) begin
      stall_cycles = 0;
    end
    dump = $test$plusargs("dump");
    void'($urandom(seed));

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    case (test)
      "rated": begin
        ready_percent = 80;
        run_frames(10, BLOCK);
        wait_idle(20000);
        check(discards == 0, "no discard at the rated rate");
        check(blocks_out == 10 && powers_out == 10, $sformatf("all blocks out: %0d, %0d", blocks_out, powers_out));
      end
      "full_rate": begin
        extreme_share = 20;
        run_frames(6, BLOCK);
        wait_idle(20000);
        check(discards == 0 && blocks_out == 6, "all blocks out");
        foreach (run_cycles[i]) begin
          check(run_cycles[i] == 384, $sformatf("block left in %0d cycles", run_cycles[i]));
        end
      end
      "stall": begin
        if (stall_cycles == 0) begin
          stall_cycles = $test$plusargs("expect_discard") ? STALL_LIMIT + 1 : STALL_LIMIT;
        end
        stall_block = 3;
        run_frames(8, BLOCK);
        wait_idle(20000);
        $display("np_tb: stall of %0d cycles, %0d discards", stall_cycles, discards);
        if ($test$plusargs("expect_discard")) begin
          check(discards != 0, "a longer stall discards");
        end else begin
          check(discards == 0, "the stall loses nothing");
        end
        check(blocks_out + discards == 8, "every block sent or discarded");
      end
      "discard": begin
        forward_frames = 1'b0;
        extreme_share = 25;
        ready_percent = 0;
        run_frames(6, 512);
        repeat (600) @(negedge clk);
        check(discards == 4, $sformatf("busy buffers discard: %0d", discards));
        ready_percent = 70;
        wait_idle(20000);
        check(blocks_out == 2, "the two buffered blocks leave");
        forward_frames = 1'b1;
        run_frames(3, BLOCK);
        wait_idle(20000);
        check(blocks_out == 5 && discards == 4, "blocks after the discards");
      end
      "boundary": begin
        forward_frames = 1'b0;
        loud_edges = 1'b1;
        for (int k = 0; k < 4; k++) begin
          ready_percent = 0;
          forced_order = k[0] ? 0 : 3;
          inverse_frame(0, 1'b0, index);
          repeat (512 - LEAD) @(negedge clk);
          forced_order = k[0] ? 3 : 0;
          inverse_frame(1 % LANES, 1'b0, index);
          repeat (560 - LEAD) @(negedge clk);
          ready_percent = 100;
          wait_idle(4000);
        end
        check(discards == 0 && blocks_out == 8 && powers_out == 8, $sformatf("all blocks out: %0d", blocks_out));
      end
      "suppress": begin
        forward_frames = 1'b0;
        for (int k = 0; k < 8; k++) begin
          inverse_frame(k % LANES, k inside {0, 1, 4, 7}, index);
          repeat (512 - LEAD) @(negedge clk);
        end
        wait_idle(20000);
        check(discards == 0, "suppressed blocks free their buffers");
        check(blocks_out == 4 && powers_out == 4, $sformatf("only sent blocks: %0d, %0d", blocks_out, powers_out));
      end
      "reset": begin
        inverse_frame(0, 1'b0, index);
        repeat (600) @(negedge clk);
        inverse_frame(1 % LANES, 1'b0, index);
        while (!(blocks_out == 1 && symbol_index > 100)) begin
          @(negedge clk);
        end
        reset_unit();
        repeat (2) @(negedge clk);
        check(!sym_valid, "reset drops the symbol port");
        edges = gated_edges;
        repeat (300) @(negedge clk);
        check(gated_edges == edges, "clock stopped while idle");
        ready_percent = 60;
        run_frames(4, BLOCK);
        wait_idle(20000);
        check(discards == 0 && blocks_out == 5, $sformatf("blocks after the reset: %0d", blocks_out));
      end
      default: begin
        check(1'b0, {"unknown test ", test});
      end
    endcase

    $display("np_tb %s: %0d checks, %0d failed, %0d blocks, %0d discards", test, checks, failures, blocks_out, discards);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
