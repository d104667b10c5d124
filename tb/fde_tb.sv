`timescale 1ns / 1ps

module fde_tb;

  localparam int COMMANDS = 8192;
  localparam int SAMPLES = 32768;
  localparam int BINS = 512;
  localparam int EXPECT_WORDS = 65536;
  localparam int SYMBOLS = 384;
  localparam int ENTRY_WORDS = SYMBOLS + 2;
  localparam int AXI_TIMEOUT = 4000;
  localparam int REPORT_LIMIT = 20;

  // command codes, shared with tests/cases/gen_cases.py
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_SEED = 8'h02;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam logic [7:0] OP_SAMPLES = 8'h10;
  localparam logic [7:0] OP_IDLE = 8'h11;
  localparam logic [7:0] OP_CORE_RESET = 8'h12;
  localparam logic [7:0] OP_AXI_RESET = 8'h13;
  localparam logic [7:0] OP_HOLD = 8'h14;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h20;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h21;
  localparam logic [7:0] OP_WAIT_HOLD = 8'h22;
  localparam logic [7:0] OP_WAIT_EVENT = 8'h23;
  localparam logic [7:0] OP_GO = 8'h24;
  localparam logic [7:0] OP_WAIT_DONE = 8'h25;
  localparam logic [7:0] OP_WRITE = 8'h30;
  localparam logic [7:0] OP_READ = 8'h31;
  localparam logic [7:0] OP_MASK = 8'h32;
  localparam logic [7:0] OP_READ_RANGE = 8'h33;
  localparam logic [7:0] OP_HIGH = 8'h34;
  localparam logic [7:0] OP_WRITE_REF = 8'h35;
  localparam logic [7:0] OP_CHECK_REF = 8'h36;
  localparam logic [7:0] OP_CHECK_EST = 8'h37;
  localparam logic [7:0] OP_PROBE = 8'h38;
  localparam logic [7:0] OP_PROBE_WRITE = 8'h39;
  localparam logic [7:0] OP_READY = 8'h40;
  localparam logic [7:0] OP_CHECK_DISCARDS = 8'h50;
  localparam logic [7:0] OP_CHECK_ERRPOW = 8'h51;
  localparam logic [7:0] OP_CHECK_PILOT = 8'h52;
  localparam logic [7:0] OP_FIGURES = 8'h53;

  localparam logic [13:0] REG_CONFIG = 14'h0014;
  localparam logic [13:0] REG_NP_DISCARDS = 14'h0034;
  localparam logic [13:0] REG_PILOT_MAX = 14'h003C;
  localparam logic [13:0] REG_PILOT_LAST = 14'h0040;
  localparam logic [13:0] REG_ERR_POWER = 14'h0044;
  localparam logic [13:0] PILOT_REF_BASE = 14'h0800;
  localparam logic [13:0] ESTIMATE_BASE = 14'h2000;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // ports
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

  // case data
  logic [63:0] commands [COMMANDS];
  logic [95:0] samples [SAMPLES];
  logic [31:0] reference [BINS];
  logic [31:0] estimates [4 * BINS];
  logic [31:0] expected [EXPECT_WORDS];

  string test_name;
  string case_dir;
  string stream_dir;
  real period_ns;
  int lanes = 2;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_limit = 0;
  string activity = "start-up";
  bit finished = 1'b0;

  // sender state
  int sent = 0;
  int parked = 0;
  int go_id = 0;
  bit sender_done = 1'b0;
  int core_asserts = 0;
  int core_releases = 0;
  int axi_asserts = 0;
  int axi_releases = 0;
  int phase = 0;
  logic [31:0] gap_lfsr = 32'd1;

  // symbol port state
  int ready_mode = READY_HIGH;
  int ready_low_left = 0;
  logic [31:0] ready_lfsr = 32'd7;
  logic [23:0] block_buffer [SYMBOLS];
  int symbol_count = 0;
  longint last_symbol_cycle = 0;
  int entry_count = 0;
  int expect_ptr = 0;
  int discards = 0;
  int lost_blocks = 0;
  int blocks_seen = 0;
  logic [31:0] last_errpow = 32'd0;
  bit errpow_known = 1'b0;
  longint mark_start_cycle = -1;
  longint mark_end_cycle = -1;
  longint mark_start_block = 0;
  longint mark_end_block = 0;

  // checks
  bit xcheck_on = 1'b0;
  int core_reset_edges = 0;
  int axi_reset_edges = 0;

  // AXI handshakes seen on rising edges of axi_clk
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  logic [1:0] last_bresp = 2'b00;
  logic [1:0] last_rresp = 2'b00;
  logic [31:0] last_rdata = 32'h0;
  longint last_b_cycle = 0;
  longint last_r_cycle = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL at cycle %0d (%s): %s", cycle, activity, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("FAIL: further failures are counted but not printed");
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
    if (watchdog_limit > 0 && cycle > watchdog_limit && !finished) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", watchdog_limit));
      finish_run();
    end
  end

  // sender: data port, resets and holds; inputs change on falling edges of clk
  task automatic step_edge();
    @(negedge clk);
    br_valid = 1'b0;
    br_sof = 1'b0;
  endtask

  task automatic drive_sample(input bit sof);
    {br_q, br_i} = samples[sent];
    br_valid = 1'b1;
    br_sof = sof;
    sent++;
  endtask

  task automatic send_samples(input logic [23:0] a, input logic [31:0] b);
    int count;
    int wait_cycles;
    count = int'(a[19:0]);
    for (int n = 0; n < count; n++) begin
      if (a[22]) begin
        gap_lfsr = xorshift(gap_lfsr);
        wait_cycles = int'(b[15:8]) + int'(gap_lfsr % {24'h0, b[7:0]});
        wait_cycles = (2 * wait_cycles + lanes - 1) / lanes;
      end else begin
        phase += 2 * int'(b);
        wait_cycles = phase / (384 * lanes);
        phase = phase % (384 * lanes);
      end
      repeat (wait_cycles)
        step_edge();
      drive_sample(a[23] && n == 0);
    end
  endtask

  task automatic run_sender();
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    for (int n = 0; n < COMMANDS; n++) begin
      {code, a, b} = commands[n];
      case (code)
        OP_SAMPLES: send_samples(a, b);
        OP_IDLE: repeat (b) step_edge();
        OP_CORE_RESET: begin
          if (a[0]) begin
            rst_n = 1'b0;
            core_asserts++;
          end else begin
            step_edge();
            @(posedge axi_clk);
            step_edge();
            rst_n = 1'b1;
            core_releases++;
          end
        end
        OP_AXI_RESET: begin
          if (a[0]) begin
            axi_rst_n = 1'b0;
            axi_asserts++;
          end else begin
            step_edge();
            @(posedge axi_clk);
            step_edge();
            axi_rst_n = 1'b1;
            axi_releases++;
          end
        end
        OP_HOLD: begin
          step_edge();
          parked = int'(a);
          wait (go_id >= int'(a));
          parked = 0;
          step_edge();
        end
        OP_END: break;
        default: ;
      endcase
    end
    step_edge();
    sender_done = 1'b1;
  endtask

  function automatic bit sender_idle();
    return sender_done || parked != 0;
  endfunction

  // symbol port
  always @(posedge clk) begin
    if (ready_low_left > 0) begin
      ready_low_left--;
      sym_ready <= 1'b0;
    end else if (ready_mode == READY_RANDOM) begin
      ready_lfsr = xorshift(ready_lfsr);
      sym_ready <= ready_lfsr[16];
    end else begin
      sym_ready <= ready_mode == READY_HIGH;
    end
  end

  function automatic int entry_base(input int entry);
    return 1 + entry * ENTRY_WORDS;
  endfunction

  function automatic logic [31:0] entry_header(input int entry);
    return expected[entry_base(entry)];
  endfunction

  function automatic bit header_flag(input int entry, input int position);
    logic [31:0] header;
    header = expected[entry_base(entry)];
    return header[position];
  endfunction

  function automatic int block_number(input int entry);
    logic [31:0] header;
    header = expected[entry_base(entry)];
    return int'(header[15:0]);
  endfunction

  function automatic int group_size(input int entry);
    return header_flag(entry, 31) ? 2 : 1;
  endfunction

  function automatic bit skippable(input int entry);
    return header_flag(entry, 30) || header_flag(entry, 29);
  endfunction

  function automatic int differences(input int entry);
    int count;
    count = 0;
    for (int n = 0; n < SYMBOLS; n++)
      if (block_buffer[n] !== expected[entry_base(entry) + 2 + n][23:0])
        count++;
    return count;
  endfunction

  task automatic skip_entry(input int entry);
    if (header_flag(entry, 29))
      discards++;
    else
      lost_blocks++;
  endtask

  task automatic accept_entry(input int entry);
    logic [31:0] header;
    header = entry_header(entry);
    last_errpow = expected[entry_base(entry) + 1];
    errpow_known = 1'b1;
    if (header[28]) begin
      mark_start_cycle = cycle;
      mark_start_block = longint'(header[15:0]);
    end
    if (header[27]) begin
      mark_end_cycle = cycle;
      mark_end_block = longint'(header[15:0]);
    end
  endtask

  function automatic string symbol_text(input logic [23:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[11:0]), $signed(word[23:12]));
  endfunction

  task automatic report_mismatch(input int entry);
    int first;
    logic [23:0] want;
    string other;
    other = "";
    if (group_size(entry) == 2)
      other = " (nor its other settings copy)";
    first = -1;
    for (int n = 0; n < SYMBOLS && first < 0; n++)
      if (block_buffer[n] !== expected[entry_base(entry) + 2 + n][23:0])
        first = n;
    want = expected[entry_base(entry) + 2 + first][23:0];
    fail($sformatf("output block %0d differs from stream block %0d: %0d of %0d symbols wrong, first at symbol %0d, got %s, expected %s%s",
                   blocks_seen, block_number(entry), differences(entry), SYMBOLS, first,
                   symbol_text(block_buffer[first]), symbol_text(want), other));
  endtask

  function automatic int matching_version(input int entry);
    for (int v = 0; v < group_size(entry); v++)
      if (differences(entry + v) == 0)
        return entry + v;
    return -1;
  endfunction

  task automatic match_block();
    int entry;
    int version;
    int missing;
    blocks_seen++;
    if (expect_ptr >= entry_count) begin
      fail($sformatf("output block %0d was not expected (all %0d expected blocks already out)",
                     blocks_seen, entry_count));
      return;
    end

    // in order, passing only blocks that may be missing
    entry = expect_ptr;
    while (entry < entry_count) begin
      version = matching_version(entry);
      if (version >= 0) begin
        accept_entry(version);
        for (int e = expect_ptr; e < entry; e += group_size(e))
          skip_entry(e);
        expect_ptr = entry + group_size(entry);
        return;
      end
      if (!skippable(entry))
        break;
      entry += group_size(entry);
    end

    // a later block: the ones before it are missing
    missing = 0;
    for (int e = expect_ptr; e < entry_count && missing < 16; e += group_size(e)) begin
      version = matching_version(e);
      if (version >= 0) begin
        fail($sformatf("%0d expected blocks from stream block %0d on never came out, output block %0d is stream block %0d",
                       missing, block_number(expect_ptr), blocks_seen, block_number(e)));
        accept_entry(version);
        expect_ptr = e + group_size(e);
        return;
      end
      missing++;
    end
    report_mismatch(expect_ptr);
    expect_ptr += group_size(expect_ptr);
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (symbol_count != 0)
        $display("note: core reset cut an output block after %0d symbols", symbol_count);
      symbol_count = 0;
      last_errpow = 32'd0;
      errpow_known = 1'b1;
    end else if (xcheck_on && sym_valid === 1'b1 && sym_ready === 1'b1) begin
      block_buffer[symbol_count] = sym_data;
      if (sym_last !== (symbol_count == SYMBOLS - 1))
        fail($sformatf("sym_last is %b on symbol %0d of output block %0d", sym_last, symbol_count,
                       blocks_seen + 1));
      symbol_count++;
      last_symbol_cycle = cycle;
      if (symbol_count == SYMBOLS) begin
        symbol_count = 0;
        match_block();
      end
    end
  end

  // unknowns and resets
  always @(posedge clk) begin
    core_reset_edges <= rst_n === 1'b1 ? 0 : core_reset_edges + 1;
    if (xcheck_on) begin
      if ($isunknown(sym_valid))
        fail("sym_valid is unknown");
      else if (sym_valid && ($isunknown(sym_data) || $isunknown(sym_last)))
        fail("sym_data or sym_last is unknown while sym_valid is high");
      if (core_reset_edges >= 2 && sym_valid === 1'b1)
        fail("sym_valid is high during a core reset");
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_edges <= axi_rst_n === 1'b1 ? 0 : axi_reset_edges + 1;
    if (xcheck_on) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("s_axi_bresp is unknown while s_axi_bvalid is high");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp}))
        fail("s_axi_rdata or s_axi_rresp is unknown while s_axi_rvalid is high");
      if (axi_reset_edges >= 2 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
        fail("s_axi_bvalid or s_axi_rvalid is high during an AXI reset");
    end

    // handshakes count only once the power-up reset has acted
    if (xcheck_on && s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      if (aw_count <= b_count || w_count <= b_count)
        fail("write response without an accepted write address and data");
      last_bresp = s_axi_bresp;
      last_b_cycle = cycle;
      b_count++;
    end
    if (xcheck_on && s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      if (ar_count <= r_count)
        fail("read data without an accepted read address");
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
      last_r_cycle = cycle;
      r_count++;
    end
    if (xcheck_on && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
      aw_count++;
    if (xcheck_on && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1)
      w_count++;
    if (xcheck_on && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
      ar_count++;
  end

  // AXI4-Lite master; a task starts on a falling edge of clk and drives only there
  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    int aw_before;
    int w_before;
    int b_before;
    int waited;
    aw_before = aw_count;
    w_before = w_count;
    b_before = b_count;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    resp = 2'bxx;
    for (waited = 0; waited < 2 * AXI_TIMEOUT; waited++) begin
      @(negedge clk);
      if (aw_count > aw_before)
        s_axi_awvalid = 1'b0;
      if (w_count > w_before)
        s_axi_wvalid = 1'b0;
      if (b_count > b_before) begin
        resp = last_bresp;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited == 2 * AXI_TIMEOUT)
      fail($sformatf("write to 0x%04h got no response in %0d AXI cycles", address, AXI_TIMEOUT));
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] resp);
    int ar_before;
    int r_before;
    int waited;
    ar_before = ar_count;
    r_before = r_count;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    data = 32'hxxxxxxxx;
    resp = 2'bxx;
    for (waited = 0; waited < 2 * AXI_TIMEOUT; waited++) begin
      @(negedge clk);
      if (ar_count > ar_before)
        s_axi_arvalid = 1'b0;
      if (r_count > r_before) begin
        data = last_rdata;
        resp = last_rresp;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (waited == 2 * AXI_TIMEOUT)
      fail($sformatf("read of 0x%04h got no response in %0d AXI cycles", address, AXI_TIMEOUT));
  endtask

  task automatic write_checked(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [1:0] want);
    logic [1:0] resp;
    @(negedge clk);
    axi_write(address, data, strobe, resp);
    if (resp !== want && resp !== 2'bxx)
      fail($sformatf("write of 0x%08h to 0x%04h answered %b, expected %b", data, address, resp, want));
  endtask

  task automatic read_checked(input logic [13:0] address, input logic [31:0] want, input logic [31:0] mask,
                              input logic [1:0] want_resp, input bit check_data);
    logic [31:0] data;
    logic [1:0] resp;
    @(negedge clk);
    axi_read(address, data, resp);
    if (resp === 2'bxx)
      return;
    if (resp !== want_resp)
      fail($sformatf("read of 0x%04h answered %b, expected %b", address, resp, want_resp));
    else if (check_data && (data & mask) !== (want & mask))
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, want, mask));
  endtask

  task automatic read_value(input logic [13:0] address, output logic [31:0] data);
    logic [1:0] resp;
    @(negedge clk);
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY && resp !== 2'bxx)
      fail($sformatf("read of 0x%04h answered %b", address, resp));
  endtask

  // interpreter steps
  task automatic wait_done(input int entries, input int quiet);
    longint quiet_since;
    quiet_since = cycle;
    forever begin
      @(posedge clk);
      if (expect_ptr >= entries)
        return;
      if (!sender_idle() || symbol_count != 0)
        quiet_since = cycle;
      if (last_symbol_cycle > quiet_since)
        quiet_since = last_symbol_cycle;
      if (cycle - quiet_since < longint'(quiet))
        continue;
      while (expect_ptr < entries && skippable(expect_ptr)) begin
        skip_entry(expect_ptr);
        expect_ptr += group_size(expect_ptr);
      end
      if (expect_ptr < entries)
        fail($sformatf("stream block %0d and %0d more expected blocks never came out",
                       block_number(expect_ptr), entries - expect_ptr - 1));
      expect_ptr = entries;
      return;
    end
  endtask

  task automatic write_reference();
    for (int k = 0; k < BINS; k++)
      write_checked(PILOT_REF_BASE + 14'(4 * k), reference[k], 4'hF, RESP_OKAY);
  endtask

  task automatic check_reference();
    for (int k = 0; k < BINS; k++)
      read_checked(PILOT_REF_BASE + 14'(4 * k), reference[k], 32'hFFFFFFFF, RESP_OKAY, 1'b1);
  endtask

  task automatic check_estimates();
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int n = 0; n < 4 * BINS; n++) begin
      read_value(ESTIMATE_BASE + 14'(4 * n), data);
      if (data !== estimates[n]) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("estimate of branch %0d bin %0d is (%0d, %0d), expected (%0d, %0d)",
                         n / BINS, n % BINS, $signed(data[15:0]), $signed(data[31:16]),
                         $signed(estimates[n][15:0]), $signed(estimates[n][31:16])));
      end
    end
    if (wrong > 4)
      fail($sformatf("%0d of %0d channel estimates differ", wrong, 4 * BINS));
  endtask

  // a read and a write presented together are served one after the other
  task automatic probe(input logic [13:0] read_address, input logic [31:0] want, input bit write_first,
                       input logic [13:0] write_address, input logic [31:0] write_data);
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    fork
      axi_write(write_address, write_data, 4'hF, write_resp);
      axi_read(read_address, data, read_resp);
    join
    if (write_resp !== RESP_OKAY)
      fail($sformatf("write to 0x%04h presented with a read answered %b", write_address, write_resp));
    if (read_resp !== RESP_OKAY || data !== want)
      fail($sformatf("read of 0x%04h presented with a write gave 0x%08h (%b), expected 0x%08h",
                     read_address, data, read_resp, want));
    if (write_first ? last_b_cycle >= last_r_cycle : last_r_cycle >= last_b_cycle)
      fail($sformatf("write to 0x%04h answered at cycle %0d and read of 0x%04h at %0d, expected the %s first",
                     write_address, last_b_cycle, read_address, last_r_cycle, write_first ? "write" : "read"));
  endtask

  task automatic check_pilot_times(input bit any_pilot);
    logic [31:0] longest;
    logic [31:0] latest;
    int limit;
    limit = 5120 / lanes;
    read_value(REG_PILOT_MAX, longest);
    read_value(REG_PILOT_LAST, latest);
    if (!any_pilot && (latest != 0 || longest != 0))
      fail($sformatf("PILOT_LAST %0d and PILOT_MAX %0d with no pilot since the core reset", latest, longest));
    else if (any_pilot && (latest == 0 || latest > longest || longest > limit))
      fail($sformatf("PILOT_LAST %0d and PILOT_MAX %0d break 0 < last <= max <= %0d", latest, longest, limit));
  endtask

  task automatic print_figures();
    logic [31:0] longest;
    longint blocks;
    read_value(REG_PILOT_MAX, longest);
    $display("FIGURE lanes %0d", lanes);
    blocks = mark_end_block - mark_start_block;
    if (mark_start_cycle < 0 || mark_end_cycle < 0 || blocks <= 0)
      fail("the steady-state blocks for block_cycles never came out");
    else
      $display("FIGURE block_cycles %0d", (mark_end_cycle - mark_start_cycle + blocks / 2) / blocks);
    $display("FIGURE pilot_weights_cycles %0d", longest);
  endtask

  task automatic run_interpreter();
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] mask;
    logic [31:0] high;
    logic [31:0] data;
    logic [13:0] probe_address;
    logic [31:0] probe_data;
    mask = 32'hFFFFFFFF;
    high = 32'hFFFFFFFF;
    probe_address = 14'h0;
    probe_data = 32'h0;
    for (int n = 0; n < COMMANDS; n++) begin
      {code, a, b} = commands[n];
      activity = $sformatf("command %0d, code %02h", n, code);
      case (code)
        OP_HEADER, OP_SEED, OP_SAMPLES, OP_IDLE, OP_CORE_RESET, OP_AXI_RESET, OP_HOLD: ;
        OP_WAIT_SAMPLES: wait (sent >= int'(b));
        OP_WAIT_CYCLES: repeat (b) @(posedge clk);
        OP_WAIT_HOLD: wait (parked == int'(a));
        OP_WAIT_EVENT: begin
          case (a)
            1: wait (core_asserts >= int'(b));
            2: wait (core_releases >= int'(b));
            3: wait (axi_asserts >= int'(b));
            4: wait (axi_releases >= int'(b));
            default: fail($sformatf("unknown event %0d", a));
          endcase
        end
        OP_GO: go_id = int'(a);
        OP_WAIT_DONE: wait_done(int'(a), int'(b));
        OP_WRITE: write_checked(a[13:0], b, a[19:16], a[21:20]);
        OP_MASK: mask = b;
        OP_READ: begin
          read_checked(a[13:0], b, mask, a[21:20], a[22]);
          mask = 32'hFFFFFFFF;
        end
        OP_HIGH: high = b;
        OP_READ_RANGE: begin
          read_value(a[13:0], data);
          if (data < b || data > high)
            fail($sformatf("read of 0x%04h gave %0d, expected %0d to %0d", a[13:0], data, b, high));
        end
        OP_WRITE_REF: write_reference();
        OP_CHECK_REF: check_reference();
        OP_CHECK_EST: check_estimates();
        OP_PROBE_WRITE: begin
          probe_address = a[13:0];
          probe_data = b;
        end
        OP_PROBE: probe(a[13:0], b, a[16], probe_address, probe_data);
        OP_READY: begin
          ready_mode = int'(a);
          ready_low_left = (2 * int'(b) + lanes - 1) / lanes;
          if (int'(a) == READY_LOW && b != 0)
            ready_mode = READY_HIGH;
        end
        OP_CHECK_DISCARDS: begin
          read_value(REG_NP_DISCARDS, data);
          if (data != discards)
            fail($sformatf("NP_DISCARDS reads %0d, but %0d blocks were missing", data, discards));
        end
        OP_CHECK_ERRPOW: begin
          read_value(REG_ERR_POWER, data);
          if (errpow_known && data !== last_errpow)
            fail($sformatf("ERR_POWER reads %0d, the last block sent had %0d", data, last_errpow));
        end
        OP_CHECK_PILOT: check_pilot_times(a[0]);
        OP_FIGURES: print_figures();
        OP_END: break;
        default: fail($sformatf("unknown command code %02h", code));
      endcase
    end
    activity = "end of run";
    if (expect_ptr < entry_count)
      fail($sformatf("%0d expected blocks were not checked", entry_count - expect_ptr));
    if (lost_blocks > 0)
      $display("note: %0d blocks in flight at a core reset did not come out", lost_blocks);
    $display("run %s: %0d blocks checked, %0d discarded at the predictor", test_name, blocks_seen, discards);
  endtask

  task automatic load_case();
    logic [31:0] header;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("FAIL: no +test=NAME given");
      test_name = "none";
      errors++;
      finish_run();
    end
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/run.hex"}, commands);
    header = commands[0][31:0];
    case (commands[0][39:32])
      0: stream_dir = "tests/cases/main";
      1: stream_dir = "tests/cases/frames";
      2: stream_dir = "tests/cases/change";
      default: stream_dir = "tests/cases/main";
    endcase
    if (commands[0][63:56] != OP_HEADER) begin
      fail($sformatf("%s/run.hex does not start with a header", case_dir));
      finish_run();
    end
    watchdog_limit = longint'(header);
    gap_lfsr = commands[1][31:0];
    ready_lfsr = {8'h0, commands[1][55:32]};
    $readmemh({stream_dir, "/samples.hex"}, samples);
    $readmemh({stream_dir, "/reference.hex"}, reference);
    $readmemh({case_dir, "/expect.hex"}, expected);
    if (commands[0][55])
      $readmemh({case_dir, "/estimate.hex"}, estimates);
    entry_count = int'(expected[0]);
  endtask

  initial begin
    logic [31:0] config_word;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    br_valid = 1'b0;
    br_sof = 1'b0;
    br_i = 48'h0;
    br_q = 48'h0;
    sym_ready = 1'b0;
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
    load_case();

    // power-up, both resets low
    repeat (4) @(posedge clk);
    xcheck_on = 1'b1;
    repeat (16) @(posedge clk);
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);

    read_value(REG_CONFIG, config_word);
    if (config_word[1:0] == 2'd0 || $isunknown(config_word[1:0])) begin
      fail($sformatf("CONFIG reads 0x%08h, taking two lanes", config_word));
    end else begin
      lanes = int'(config_word[1:0]);
    end

    fork
      run_sender();
    join_none
    run_interpreter();
    finish_run();
  end

endmodule
