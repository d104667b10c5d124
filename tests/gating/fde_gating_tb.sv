`timescale 1ns / 1ps

package fde_gating_pkg;

  localparam int MAX_GATES = 32;

  longint now = 0;
  int gate_count = 0;
  string gate_name [MAX_GATES];
  int gate_lane [MAX_GATES];
  longint open_total [MAX_GATES];
  longint open_last [MAX_GATES];

  // lane number after "g_lane", or -1 for a gate outside the lanes
  function automatic int lane_of(input string name);
    int at;
    at = -1;
    for (int n = 0; n + 6 <= name.len(); n++)
      if (name.substr(n, n + 5) == "g_lane") begin
        at = n + 6;
        break;
      end
    if (at < 0)
      return -1;
    for (int n = at; n < name.len(); n++)
      if (name[n] >= "0" && name[n] <= "9")
        return int'(name[n]) - int'("0");
    return -1;
  endfunction

  function automatic int enroll(input string name);
    int index;
    if (gate_count >= MAX_GATES)
      return -1;
    index = gate_count;
    gate_count++;
    gate_name[index] = name;
    gate_lane[index] = lane_of(name);
    open_total[index] = 0;
    open_last[index] = -1;
    return index;
  endfunction

  function automatic void opened(input int index);
    if (index < 0)
      return;
    open_total[index]++;
    open_last[index] = now;
  endfunction

endpackage

// one per clock gate cell, counting the edges that the gate lets through
module fde_gate_monitor (
  input CLK,
  input ENA,
  input SE,
  input GCLK
);

  int index = -1;

  initial index = fde_gating_pkg::enroll($sformatf("%m"));

  always @(posedge GCLK)
    fde_gating_pkg::opened(index);

endmodule

bind ICGx1_ASAP7_75t_L fde_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

module fde_gating_tb;

  import fde_gating_pkg::*;

  localparam int SAMPLES = 32768;
  localparam int BINS = 512;
  localparam int BLOCK = 384;
  localparam int FRAME = 16 * BLOCK;
  localparam int LEAD = 448;
  localparam int AXI_TIMEOUT = 4000;

  // a frame holds its lane from its first input word to its last output word
  localparam int FRAME_WORDS = 512;
  localparam int LANE_PIPE_MAX = 512 + 64;
  localparam int SETTLE = 16;

  localparam logic [13:0] REG_CTRL = 14'h0004;
  localparam logic [13:0] REG_MODE = 14'h0008;
  localparam logic [13:0] REG_SIGMA2 = 14'h000C;
  localparam logic [13:0] REG_TAPS = 14'h0010;
  localparam logic [13:0] REG_CONFIG = 14'h0014;
  localparam logic [13:0] REG_BLOCKS = 14'h0024;
  localparam logic [13:0] PILOT_REF_BASE = 14'h0800;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic br_valid;
  logic br_sof;
  logic [47:0] br_i;
  logic [47:0] br_q;
  logic sym_valid;
  logic sym_ready;
  logic [23:0] sym_data;
  logic sym_last;
  logic [13:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [13:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  fde dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .br_valid(br_valid),
    .br_sof(br_sof),
    .br_i(br_i),
    .br_q(br_q),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [95:0] samples [SAMPLES];
  logic [31:0] reference [BINS];

  string test_name;
  real period_ns;
  int lanes = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 400000;
  bit finished = 1'b0;
  bit checking = 1'b0;

  int sent = 0;
  int phase = 0;
  int symbols = 0;
  int blocks_out = 0;
  int blocks_accepted = 0;
  longint last_event = 0;
  longint last_symbol = -1;
  longint lane_open_at_start [MAX_GATES];
  longint reset_allowance = 0;
  int drains = 0;
  int blocks_before_reset = 0;

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in run %s", errors, test_name);
      $error("run %s failed", test_name);
    end
    $finish;
  endtask

  // clocks, axi_clk rising with every other rising edge of clk
  // verilator lint_off ZERODLY
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end
  // verilator lint_on ZERODLY

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fde_gating_pkg::now = cycle + 1;
    if (cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // output port
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      symbols = 0;
    end else if (checking && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      if (sym_last !== (symbols == BLOCK - 1))
        fail($sformatf("sym_last is %b on symbol %0d", sym_last, symbols));
      symbols = symbols == BLOCK - 1 ? 0 : symbols + 1;
      if (symbols == 0)
        blocks_out++;
      last_symbol = cycle;
      last_event = cycle;
    end
  end

  // AXI handshakes
  always @(posedge axi_clk) begin
    if (checking && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      aw_count++;
    if (checking && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      w_count++;
    if (checking && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      last_bresp = s_axi_bresp;
      b_count++;
      last_event = cycle;
    end
    if (checking && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      ar_count++;
    if (checking && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
      r_count++;
      last_event = cycle;
    end
  end

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
    int aw_before;
    int w_before;
    int b_before;
    int waited;
    @(negedge clk);
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    for (waited = 0; waited < 2 * AXI_TIMEOUT && b_count == b_before; waited++) begin
      @(negedge clk);
      if (aw_count > aw_before)
        s_axi_awvalid = 1'b0;
      if (w_count > w_before)
        s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (b_count == b_before)
      fail($sformatf("write to 0x%04h got no response", address));
    else if (last_bresp !== 2'b00)
      fail($sformatf("write to 0x%04h answered %b", address, last_bresp));
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data);
    int ar_before;
    int r_before;
    int waited;
    @(negedge clk);
    ar_before = ar_count;
    r_before = r_count;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (waited = 0; waited < 2 * AXI_TIMEOUT && r_count == r_before; waited++) begin
      @(negedge clk);
      if (ar_count > ar_before)
        s_axi_arvalid = 1'b0;
    end
    s_axi_arvalid = 1'b0;
    data = last_rdata;
    if (r_count == r_before)
      fail($sformatf("read of 0x%04h got no response", address));
    else if (last_rresp !== 2'b00)
      fail($sformatf("read of 0x%04h answered %b", address, last_rresp));
  endtask

  // branch port at the rated pace of the lane count
  task automatic send(input int count, input bit sof);
    int wait_cycles;
    for (int n = 0; n < count; n++) begin
      phase += 2560;
      wait_cycles = phase / (BLOCK * lanes);
      phase = phase % (BLOCK * lanes);
      repeat (wait_cycles - 1)
        @(negedge clk);
      {br_q, br_i} = samples[sent];
      br_valid = 1'b1;
      br_sof = sof && n == 0;
      sent++;
      @(negedge clk);
      br_valid = 1'b0;
      br_sof = 1'b0;
      last_event = cycle;
    end
  endtask

  task automatic quiet(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // drained when no symbol has left for longer than a flush takes
  task automatic drain();
    longint flush;
    flush = 2 * 2560 / lanes + 2 * (FRAME_WORDS + LANE_PIPE_MAX) + 1024;
    while (cycle - last_event < flush)
      @(negedge clk);
    drains++;
  endtask

  function automatic longint lane_open_total();
    longint total;
    total = 0;
    for (int g = 0; g < gate_count; g++)
      if (gate_lane[g] >= 0)
        total += open_total[g];
    return total;
  endfunction

  // every gate stops within SETTLE cycles of the last port event and stays shut
  task automatic check_idle(input string when);
    int open_gates;
    open_gates = 0;
    for (int g = 0; g < gate_count; g++) begin
      if (open_last[g] > last_event + SETTLE) begin
        open_gates++;
        fail($sformatf("%s: gate %s open at cycle %0d, %0d cycles after the last port event at %0d",
                       when, gate_name[g], open_last[g], open_last[g] - last_event, last_event));
      end
    end
    $display("idle %s: %0d cycles since the last port event, %0d of %0d gates still opening", when,
             cycle - last_event, open_gates, gate_count);
  endtask

  task automatic check_lanes_shut(input string when);
    for (int g = 0; g < gate_count; g++)
      if (gate_lane[g] >= 0 && open_total[g] != lane_open_at_start[g])
        fail($sformatf("%s: lane gate %s opened %0d times", when, gate_name[g],
                       open_total[g] - lane_open_at_start[g]));
  endtask

  // four forwards and at most one inverse for each accepted block, and a pipeline tail for each
  // stretch of work. One lane takes the transforms queued with a block back to back, so only
  // the blocks and the two inverses flushed at each stop begin a stretch; with more lanes
  // every transform may.
  task automatic check_busy();
    logic [31:0] accepted;
    longint stretches;
    longint bound;
    longint total;
    axi_read(REG_BLOCKS, accepted);
    blocks_accepted = blocks_before_reset + int'(accepted);
    stretches = lanes == 1 ? blocks_accepted + 2 * drains : 5 * blocks_accepted;
    bound = longint'(5 * blocks_accepted) * FRAME_WORDS + stretches * (LANE_PIPE_MAX + 2) + reset_allowance;
    total = lane_open_total();
    for (int g = 0; g < gate_count; g++)
      $display("gate %s: open %0d cycles, last at %0d", gate_name[g], open_total[g], open_last[g]);
    $display("lanes open %0d cycles for %0d accepted blocks, bound %0d, %0d blocks out", total,
             blocks_accepted, bound, blocks_out);
    if (blocks_accepted == 0 || blocks_out == 0)
      fail($sformatf("%0d blocks accepted and %0d out, the run did not exercise the lanes",
                     blocks_accepted, blocks_out));
    if (total > bound)
      fail($sformatf("lane gates open %0d cycles, more than %0d for %0d accepted blocks", total, bound,
                     blocks_accepted));
  endtask

  task automatic setup();
    logic [31:0] word;
    for (int g = 0; g < gate_count; g++)
      lane_open_at_start[g] = open_total[g];
    axi_read(REG_CONFIG, word);
    lanes = int'(word[1:0]);
    if (lanes < 1 || lanes > 3) begin
      fail($sformatf("CONFIG reads 0x%08h", word));
      lanes = 1;
    end
    for (int k = 0; k < BINS; k++)
      axi_write(PILOT_REF_BASE + 14'(4 * k), reference[k]);
    axi_write(REG_MODE, 32'h23);
    axi_write(REG_SIGMA2, 32'd2048);
    axi_write(REG_TAPS, 32'd0);
    axi_write(REG_CTRL, 32'h8000_0001);
    quiet(4 * SETTLE);
    check_lanes_shut("before the first sample");
    check_idle("before the first sample");
  endtask

  // BLOCKS restarts at the reset, and the lane gates stay open through it
  task automatic core_reset(input int length);
    logic [31:0] accepted;
    axi_read(REG_BLOCKS, accepted);
    blocks_before_reset += int'(accepted);
    reset_allowance += lanes * (length + SETTLE);
    @(negedge clk);
    rst_n = 1'b0;
    quiet(length);
    rst_n = 1'b1;
    last_event = cycle;
  endtask

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    br_valid = 1'b0;
    br_sof = 1'b0;
    br_i = 48'h0;
    br_q = 48'h0;
    sym_ready = 1'b1;
    s_axi_awaddr = 14'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 14'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = 16'h0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    $readmemh("tests/cases/main/samples.hex", samples);
    $readmemh("tests/cases/main/reference.hex", reference);

    // power-up, then a quiet stretch with no access at all
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (16) @(posedge clk);
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    last_event = cycle;
    quiet(256);
    if (gate_count == 0)
      fail("no clock gate monitor was bound, nothing is checked");
    else if (lane_open_total() == 0)
      fail("no lane gate was seen open during the reset");
    check_idle("after the reset");

    case (test_name)
      // one frame at the rated pace
      "rated": begin
        setup();
        send(LEAD, 1'b0);
        send(FRAME, 1'b1);
        drain();
        check_idle("after the last output");
      end
      // the frame stops for longer than a flush after 8 blocks, then goes on
      "pause": begin
        setup();
        send(LEAD, 1'b0);
        send(8 * BLOCK, 1'b1);
        drain();
        check_idle("in the pause");
        send(FRAME - 8 * BLOCK, 1'b0);
        drain();
        check_idle("after the last output");
      end
      // a core reset with blocks in the lanes
      "reset": begin
        setup();
        send(LEAD, 1'b0);
        send(6 * BLOCK + 100, 1'b1);
        core_reset(40);
        quiet(4 * SETTLE);
        check_idle("after the core reset");
        send(128, 1'b0);
        send(FRAME, 1'b1);
        drain();
        check_idle("after the last output");
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    check_busy();
    finish_run();
  end

endmodule
