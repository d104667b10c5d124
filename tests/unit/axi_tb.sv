`timescale 1ps/1ps

module axi_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // related clocks, axi_clk rising with every other clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever #357 clk = !clk;
  end

  initial begin
    #357;
    forever #714 axi_clk = !axi_clk;
  end

  logic        axi_rst = 1'b1;
  logic        core_rst = 1'b1;
  logic [13:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [13:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  fde_pkg::settings_t committed;
  logic               commit_toggle;
  logic               commit_taken_toggle;
  logic [31:0]        stat [10];
  logic               stat_weights_valid = 1'b0;
  logic               stat_frame_running = 1'b0;

  logic        ca_req;
  logic        ca_we;
  logic        ca_sel;
  logic [10:0] ca_addr;
  logic [31:0] ca_wdata;
  logic [3:0]  ca_wstrb;
  logic        ca_ack = 1'b0;
  logic [31:0] ca_rdata = '0;

  fde_axi dut (
    .axi_clk(axi_clk),
    .axi_rst(axi_rst),
    .core_rst_axi(core_rst),
    .commit_rst(axi_rst),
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
    .committed(committed),
    .commit_toggle(commit_toggle),
    .commit_taken_toggle(commit_taken_toggle),
    .stat_blocks(stat[0]),
    .stat_drop_early(stat[1]),
    .stat_sof_errors(stat[2]),
    .stat_drop_window(stat[3]),
    .stat_np_discards(stat[4]),
    .stat_reset_drops(stat[5]),
    .stat_pilot_max(stat[6]),
    .stat_pilot_last(stat[7]),
    .stat_err_power(stat[8]),
    .stat_drop_idle(stat[9]),
    .stat_weights_valid(stat_weights_valid),
    .stat_frame_running(stat_frame_running),
    .ca_req(ca_req),
    .ca_we(ca_we),
    .ca_sel(ca_sel),
    .ca_addr(ca_addr),
    .ca_wdata(ca_wdata),
    .ca_wstrb(ca_wstrb),
    .ca_ack(ca_ack),
    .ca_rdata(ca_rdata)
  );

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // core side of the access port, on clk
  logic [31:0] pilot_mem [512];
  logic [31:0] estimate_mem [2048];
  int          core_delay = 2;
  int          core_wait = 0;
  int          core_accesses = 0;

  always @(posedge clk) begin
    if (core_rst) begin
      ca_ack <= 1'b0;
      core_wait <= 0;
    end else if (ca_req && !ca_ack) begin
      if (core_wait >= core_delay) begin
        core_wait <= 0;
        ca_ack <= 1'b1;
        core_accesses <= core_accesses + 1;
        if (ca_we) begin
          for (int i = 0; i < 4; i++) begin
            if (ca_wstrb[i]) begin
              pilot_mem[ca_addr[8:0]][8*i +: 8] <= ca_wdata[8*i +: 8];
            end
          end
        end else begin
          ca_rdata <= ca_sel ? estimate_mem[ca_addr] : pilot_mem[ca_addr[8:0]];
        end
      end else begin
        core_wait <= core_wait + 1;
      end
    end else if (!ca_req) begin
      ca_ack <= 1'b0;
    end
  end

  // scheduler stand-in: takes a commit at a block boundary, follows the toggle in either reset
  logic               taken;
  logic               boundary = 1'b0;
  fde_pkg::settings_t datapath_copy;
  int                 takes = 0;

  assign commit_taken_toggle = taken;

  always @(posedge clk) begin
    if (core_rst) begin
      taken <= commit_toggle;
      datapath_copy <= committed;
    end else if (axi_rst) begin
      taken <= commit_toggle;
    end else if (boundary && commit_toggle != taken) begin
      taken <= commit_toggle;
      datapath_copy <= committed;
      takes <= takes + 1;
    end
  end

  task automatic block_boundary();
    @(negedge clk);
    boundary = 1'b1;
    @(negedge clk);
    boundary = 1'b0;
    repeat (2) @(negedge axi_clk);
  endtask

  // response capture
  logic [1:0]  b_queue [$];
  logic [33:0] r_queue [$];
  int          b_hold = 0;
  int          r_hold = 0;
  int          b_wait = 0;
  int          r_wait = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst && s_axi_bvalid && s_axi_bready) begin
      b_queue.push_back(s_axi_bresp);
    end
    if (!axi_rst && s_axi_rvalid && s_axi_rready) begin
      r_queue.push_back({s_axi_rresp, s_axi_rdata});
    end
  end

  // ready policy: low for the hold count after valid rises
  always @(negedge axi_clk) begin
    if (s_axi_bvalid && b_wait < b_hold) begin
      b_wait++;
      s_axi_bready = 1'b0;
    end else begin
      s_axi_bready = 1'b1;
      if (!s_axi_bvalid) begin
        b_wait = 0;
      end
    end
    if (s_axi_rvalid && r_wait < r_hold) begin
      r_wait++;
      s_axi_rready = 1'b0;
    end else begin
      s_axi_rready = 1'b1;
      if (!s_axi_rvalid) begin
        r_wait = 0;
      end
    end
  end

  // protocol checks on every slave output
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [33:0] last_r;
  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic [48:0] last_access;

  always @(posedge axi_clk) begin
    if (!axi_rst) begin
      if (last_bvalid && !last_bready) begin
        check(s_axi_bvalid && s_axi_bresp == last_bresp, "B held until taken");
      end
      if (last_rvalid && !last_rready) begin
        check(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == last_r, "R held until taken");
      end
    end
    if (!core_rst) begin
      if (last_req && !last_ack) begin
        check(ca_req && {ca_we, ca_sel, ca_addr} == last_access[48:36] && (!ca_we || {ca_wstrb, ca_wdata} == last_access[35:0]),
              "core request held until acknowledged");
      end
      if (!last_req && ca_req) begin
        check(!last_ack, "core request raised only after the acknowledge fell");
      end
    end
    if (ca_req && ca_we) begin
      check(!ca_sel, "core writes only reach the pilot reference");
    end
    last_bvalid <= s_axi_bvalid;
    last_bready <= s_axi_bready;
    last_bresp <= s_axi_bresp;
    last_rvalid <= s_axi_rvalid;
    last_rready <= s_axi_rready;
    last_r <= {s_axi_rresp, s_axi_rdata};
    last_req <= ca_req;
    last_ack <= ca_ack;
    last_access <= {ca_we, ca_sel, ca_addr, ca_wstrb, ca_wdata};
  end

  // request channels, each driven from a negative edge
  task automatic send_aw(input logic [13:0] address);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (!s_axi_wready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
  endtask

  task automatic send_ar(input logic [13:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) begin
      @(negedge axi_clk);
    end
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
  endtask

  task automatic take_b(output logic [1:0] response);
    int cycles = 0;
    while (b_queue.size() == 0 && cycles < 500) begin
      @(negedge axi_clk);
      cycles++;
    end
    check(b_queue.size() != 0, "write response arrives");
    response = b_queue.size() != 0 ? b_queue.pop_front() : 2'bxx;
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    while (r_queue.size() == 0 && cycles < 500) begin
      @(negedge axi_clk);
      cycles++;
    end
    check(r_queue.size() != 0, "read response arrives");
    {response, data} = r_queue.size() != 0 ? r_queue.pop_front() : 34'bx;
  endtask

  task automatic write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] expected, input string what);
    logic [1:0] response;
    fork
      send_aw(address);
      send_w(data, strobe);
    join
    take_b(response);
    check(response == expected, $sformatf("%s: write response %0d", what, response));
  endtask

  task automatic read(input logic [13:0] address, input logic [31:0] expected_data, input logic [1:0] expected,
                      input string what);
    logic [31:0] data;
    logic [1:0]  response;
    send_ar(address);
    take_r(data, response);
    check(response == expected && data == expected_data,
          $sformatf("%s: read %h response %0d, expected %h", what, data, response, expected_data));
  endtask

  task automatic settle();
    repeat (3) @(negedge axi_clk);
  endtask

  task automatic clear_queues();
    b_queue.delete();
    r_queue.delete();
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          start_cycle;
    int          cycles;

    for (int i = 0; i < 10; i++) begin
      stat[i] = 32'h5100_0000 + 32'(i) * 32'h0001_0101;
    end
    for (int k = 0; k < 512; k++) begin
      pilot_mem[k] = 32'hdead_0000 + 32'(k);
    end
    for (int k = 0; k < 2048; k++) begin
      estimate_mem[k] = 32'he500_0000 + 32'(k) * 32'd3;
    end

    // reset, then a request in the first cycle after the release
    repeat (6) @(negedge axi_clk);
    axi_rst = 1'b0;
    core_rst = 1'b0;
    fork
      write(14'h0010, 32'h0012_3456, 4'hf, OKAY, "first cycle after reset");
      read(14'h0000, 32'h4644_4531, OKAY, "ID in first cycle after reset");
    join
    read(14'h0010, 32'h0012_3456, OKAY, "TAPS written in first cycle");
    write(14'h0010, 32'h0, 4'hf, OKAY, "TAPS cleared");

    // defaults and read-only words
    read(14'h0004, 32'h0, OKAY, "CTRL default");
    read(14'h0008, 32'h23, OKAY, "MODE default");
    read(14'h000c, 32'h1000, OKAY, "SIGMA2 default");
    read(14'h0014, 32'(fde_pkg::LANES), OKAY, "CONFIG");
    read(14'h0020, 32'h0, OKAY, "STATUS");
    stat_weights_valid = 1'b1;
    stat_frame_running = 1'b1;
    read(14'h0020, 32'h6, OKAY, "STATUS flags");
    for (int i = 0; i < 10; i++) begin
      read(14'h0024 + 14'(4 * i), stat[i], OKAY, $sformatf("status word %0d", i));
    end
    stat[8] = 32'hffff_fffe;
    read(14'h0044, 32'hffff_fffe, OKAY, "ERR_POWER follows its input");
    write(14'h0000, 32'hffff_ffff, 4'hf, OKAY, "ID write ignored");
    read(14'h0000, 32'h4644_4531, OKAY, "ID unchanged");
    write(14'h0024, 32'h1, 4'hf, OKAY, "counter write ignored");

    // unmapped
    read(14'h0018, 32'h0, SLVERR, "0x18 unmapped");
    read(14'h001c, 32'h0, SLVERR, "0x1c unmapped");
    read(14'h004c, 32'h0, SLVERR, "0x4c unmapped");
    read(14'h0080, 32'h0, SLVERR, "0x80 unmapped");
    read(14'h07fc, 32'h0, SLVERR, "0x7fc unmapped");
    read(14'h1000, 32'h0, SLVERR, "0x1000 unmapped");
    read(14'h1ffc, 32'h0, SLVERR, "0x1ffc unmapped");
    write(14'h004c, 32'h1, 4'hf, SLVERR, "write 0x4c unmapped");
    write(14'h1800, 32'h1, 4'hf, SLVERR, "write 0x1800 unmapped");

    // byte strobes and ignored low address bits
    write(14'h000c, 32'hAABB_CCDD, 4'hf, OKAY, "SIGMA2");
    write(14'h000c, 32'h1122_3344, 4'b0101, OKAY, "SIGMA2 bytes 0 and 2");
    read(14'h000f, 32'hAA22_CC44, OKAY, "SIGMA2 merged, low bits ignored");
    write(14'h0010, 32'hffff_ffff, 4'b0010, OKAY, "TAPS byte 1");
    read(14'h0010, 32'h0000_ff00, OKAY, "TAPS byte 1 only");
    write(14'h0010, 32'hffff_ffff, 4'b1000, OKAY, "TAPS byte 3");
    read(14'h0010, 32'h3f00_ff00, OKAY, "TAPS has no bits 31:30");
    write(14'h0008, 32'hffff_ff00, 4'he, OKAY, "MODE upper bytes");
    read(14'h0008, 32'h23, OKAY, "MODE upper bytes hold nothing");
    write(14'h0008, 32'h0000_0051, 4'h1, OKAY, "MODE");
    read(14'h0008, 32'h51, OKAY, "MODE fields");
    write(14'h0004, 32'h0000_0001, 4'h1, OKAY, "CTRL enable");
    read(14'h0004, 32'h1, OKAY, "CTRL enable, no commit");
    check(committed == fde_pkg::SETTINGS_DEFAULT, "no commit without bit 31");
    write(14'h0004, 32'h8000_0000, 4'h6, OKAY, "bit 31 without its strobe");
    read(14'h0004, 32'h1, OKAY, "no commit without strobe 3");

    // commit
    write(14'h0004, 32'h8000_0001, 4'hf, OKAY, "commit");
    check(committed.enable && committed.order == 2'd1 && committed.avg_shift == 3'd5
          && committed.sigma2 == 32'hAA22_CC44 && committed.tap2 == 10'h3f && committed.tap3 == 10'h3f0,
          "committed set copied");
    read(14'h0004, 32'h8000_0001, OKAY, "commit waiting");
    block_boundary();
    check(takes == 1 && datapath_copy == committed, "datapath took the commit");
    read(14'h0004, 32'h0000_0001, OKAY, "commit taken");

    // a second commit while one waits is held until the first is taken
    write(14'h000c, 32'h0000_0100, 4'hf, OKAY, "SIGMA2 for first commit");
    write(14'h0004, 32'h8000_0001, 4'hf, OKAY, "first commit");
    write(14'h000c, 32'h0000_0200, 4'hf, OKAY, "SIGMA2 for second commit");
    write(14'h0004, 32'h8000_0001, 4'hf, OKAY, "second commit");
    check(committed.sigma2 == 32'h100, "second commit held");
    block_boundary();
    check(takes == 2 && datapath_copy.sigma2 == 32'h100, "first commit taken");
    settle();
    check(committed.sigma2 == 32'h200, "second commit copied after the first was taken");
    read(14'h0004, 32'h8000_0001, OKAY, "second commit waiting");
    block_boundary();
    check(takes == 3 && datapath_copy.sigma2 == 32'h200, "second commit taken");
    read(14'h0004, 32'h0000_0001, OKAY, "no commit waiting");

    // back-to-back writes and reads
    start_cycle = $time / 1428;
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          send_aw(14'h000c);
        end
      end
      begin
        for (int i = 0; i < 8; i++) begin
          send_w(32'h1000 + 32'(i), 4'hf);
        end
      end
    join
    for (int i = 0; i < 8; i++) begin
      take_b(response);
      check(response == OKAY, "back-to-back write");
    end
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          send_ar(i[0] ? 14'h000c : 14'h0000);
        end
      end
    join
    for (int i = 0; i < 8; i++) begin
      take_r(data, response);
      check(response == OKAY && data == (i[0] ? 32'h1007 : 32'h4644_4531), "back-to-back read");
    end
    cycles = $time / 1428 - start_cycle;
    $display("axi_tb: 8 writes and 8 reads back to back took %0d cycles", cycles);
    check(b_queue.size() == 0 && r_queue.size() == 0, "no extra responses");

    // ready held low on B and R
    b_hold = 12;
    r_hold = 9;
    fork
      write(14'h000c, 32'h0000_0300, 4'hf, OKAY, "write under B stall");
      begin
        repeat (2) @(negedge axi_clk);
        write(14'h0010, 32'h0000_0005, 4'hf, OKAY, "second write under B stall");
      end
      read(14'h000c, 32'h0000_0300, OKAY, "read under R stall");
    join
    read(14'h0010, 32'h0000_0005, OKAY, "read under R stall after writes");
    b_hold = 0;
    r_hold = 0;

    // read and write together: the write goes first after a read
    read(14'h0000, 32'h4644_4531, OKAY, "a read before the pair");
    fork
      write(14'h000c, 32'h0000_0400, 4'hf, OKAY, "write with a read, after a read");
      read(14'h000c, 32'h0000_0400, OKAY, "read with a write, after a read, sees the write");
    join
    write(14'h0010, 32'h0000_0006, 4'hf, OKAY, "a write before the pair");
    fork
      write(14'h000c, 32'h0000_0500, 4'hf, OKAY, "write with a read, after a write");
      read(14'h000c, 32'h0000_0400, OKAY, "read with a write, after a write, goes first");
    join
    read(14'h000c, 32'h0000_0500, OKAY, "write of the pair done");

    // both blocked, then released in the same cycle; R rises a cycle before B
    b_hold = 6;
    r_hold = 7;
    send_ar(14'h0000);
    fork
      begin
        send_aw(14'h0010);
        send_aw(14'h000c);
      end
      begin
        send_w(32'h0000_0007, 4'hf);
        send_w(32'h0000_0600, 4'hf);
      end
      begin
        repeat (3) @(negedge axi_clk);
        send_ar(14'h000c);
      end
    join
    take_r(data, response);
    check(response == OKAY && data == 32'h4644_4531, "blocking read");
    take_b(response);
    check(response == OKAY, "blocking write");
    take_r(data, response);
    check(response == OKAY && data == 32'h0000_0500, "waiting read goes first after a write");
    take_b(response);
    check(response == OKAY, "waiting write");
    b_hold = 0;
    r_hold = 0;
    settle();
    read(14'h000c, 32'h0000_0600, OKAY, "waiting write done");

    // core access
    for (int i = 0; i < 6; i++) begin
      core_delay = i * 3;
      write(14'h0800 + 14'(4 * (100 + i)), 32'h1234_5670 + 32'(i), 4'hf, OKAY, "PILOT_REF write");
    end
    write(14'h0ffc, 32'hAABB_CCDD, 4'b1001, OKAY, "PILOT_REF last word, two bytes");
    check(pilot_mem[511] == 32'hAAAD_01DD, "PILOT_REF strobes reach the core");
    for (int i = 0; i < 6; i++) begin
      core_delay = 10 - i;
      read(14'h0800 + 14'(4 * (100 + i)), 32'h1234_5670 + 32'(i), OKAY, "PILOT_REF read back");
    end
    for (int b = 0; b < 4; b++) begin
      read(14'h2000 + 14'(b * 14'h800) + 14'(4 * 77), 32'he500_0000 + 32'(b * 512 + 77) * 32'd3, OKAY, "ESTIMATE read");
    end
    read(14'h3ffc, 32'he500_0000 + 32'd2047 * 32'd3, OKAY, "ESTIMATE last word");
    start_cycle = core_accesses;
    write(14'h2000, 32'h0, 4'hf, OKAY, "ESTIMATE write ignored");
    check(core_accesses == start_cycle && estimate_mem[0] == 32'he500_0000, "ESTIMATE write reaches no core");
    fork
      read(14'h0800 + 14'(4 * 100), 32'h1234_5670, OKAY, "core read beside a register write");
      write(14'h0010, 32'h0000_0009, 4'hf, OKAY, "register write beside a core read");
    join

    // core reset: core accesses fail at once, registers keep working
    read(14'h000c, 32'h0000_0600, OKAY, "SIGMA2 before the core reset");
    core_rst = 1'b1;
    start_cycle = core_accesses;
    read(14'h0020, 32'h7, OKAY, "STATUS shows the core reset");
    read(14'h0800, 32'h0, SLVERR, "PILOT_REF read in core reset");
    write(14'h0804, 32'h0, 4'hf, SLVERR, "PILOT_REF write in core reset");
    read(14'h2004, 32'h0, SLVERR, "ESTIMATE read in core reset");
    write(14'h2004, 32'h0, 4'hf, SLVERR, "ESTIMATE write in core reset");
    check(core_accesses == start_cycle && pilot_mem[1] == 32'hdead_0001, "nothing reached the core in reset");
    read(14'h000c, 32'h0000_0600, OKAY, "settings kept through the core reset");
    check(committed.sigma2 == 32'h200, "committed set kept through the core reset");

    // release, then a core access in the first cycle after it
    @(negedge axi_clk);
    core_rst = 1'b0;
    read(14'h0800 + 14'(4 * 101), 32'h1234_5671, OKAY, "PILOT_REF in the first cycle after core reset");

    // core reset during an access
    core_delay = 40;
    fork
      read(14'h0800 + 14'(4 * 102), 32'h0, SLVERR, "core reset during a read");
      begin
        repeat (6) @(negedge axi_clk);
        check(ca_req, "access in flight");
        core_rst = 1'b1;
        repeat (4) @(negedge axi_clk);
        check(!ca_req, "request dropped in core reset");
        core_rst = 1'b0;
      end
    join
    fork
      write(14'h0800 + 14'(4 * 103), 32'h0000_beef, 4'hf, SLVERR, "core reset during a write");
      begin
        repeat (3) @(negedge axi_clk);
        core_rst = 1'b1;
        repeat (3) @(negedge axi_clk);
        core_rst = 1'b0;
      end
    join
    core_delay = 2;
    check(pilot_mem[103] == 32'h1234_5673, "write cut by the core reset left the word alone");
    read(14'h0800 + 14'(4 * 104), 32'h1234_5674, OKAY, "core access after the core reset");

    // AXI reset with a write response held and a commit waiting
    write(14'h0004, 32'h8000_0001, 4'hf, OKAY, "commit before AXI reset");
    check(commit_toggle != taken, "commit waiting before AXI reset");
    b_hold = 50;
    fork
      send_aw(14'h000c);
      send_w(32'h0000_0700, 4'hf);
    join
    repeat (3) @(negedge axi_clk);
    check(s_axi_bvalid, "write response held before AXI reset");
    axi_rst = 1'b1;
    repeat (2) @(negedge axi_clk);
    check(!s_axi_bvalid && !s_axi_rvalid && !s_axi_awready && !s_axi_wready && !s_axi_arready, "AXI reset clears the port");
    axi_rst = 1'b0;
    b_hold = 0;
    clear_queues();
    read(14'h0004, 32'h0, OKAY, "AXI reset drops the waiting commit");
    check(committed == fde_pkg::SETTINGS_DEFAULT && commit_toggle == taken, "committed set back to defaults");
    read(14'h000c, 32'h1000, OKAY, "SIGMA2 back to default");
    start_cycle = takes;
    block_boundary();
    check(takes == start_cycle, "nothing to take after the AXI reset");
    check(datapath_copy.sigma2 == 32'h200, "datapath keeps its copy");

    // AXI reset during a core read, then a core access in the first cycle after it
    core_delay = 30;
    send_ar(14'h0800 + 14'(4 * 105));
    repeat (4) @(negedge axi_clk);
    check(ca_req, "core read in flight before AXI reset");
    axi_rst = 1'b1;
    repeat (2) @(negedge axi_clk);
    check(ca_req, "request held through the AXI reset");
    axi_rst = 1'b0;
    core_delay = 2;
    read(14'h0800 + 14'(4 * 105), 32'h1234_5675, OKAY, "core read in the first cycle after AXI reset");
    check(r_queue.size() == 0, "no response from the interrupted read");
    read(14'h0000, 32'h4644_4531, OKAY, "register read after AXI reset");

    // both resets together
    axi_rst = 1'b1;
    core_rst = 1'b1;
    repeat (3) @(negedge axi_clk);
    axi_rst = 1'b0;
    core_rst = 1'b0;
    fork
      read(14'h0800, 32'hdead_0000, OKAY, "core read in the first cycle after both resets");
      write(14'h0004, 32'h8000_0001, 4'hf, OKAY, "commit in the first cycle after both resets");
    join
    check(committed.enable && committed.sigma2 == 32'h1000, "commit after both resets");
    block_boundary();
    check(datapath_copy.enable, "taken after both resets");

    settle();
    $display("axi_tb: %0d checks, %0d failed, %0d core accesses, %0d commits taken, %0t ps", checks, failures, core_accesses, takes, $time);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
