`timescale 1ns/1ps

module reset_tb;

  localparam realtime CLK_PERIOD = 0.714;
  localparam realtime AXI_PERIOD = 2 * CLK_PERIOD;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CTRL = 14'h0004;
  localparam logic [13:0] RESET_DROPS = 14'h0038;
  localparam logic [13:0] PILOT_REF = 14'h0800;
  localparam logic [31:0] IDENTITY = 32'h4644_4531;
  localparam logic [31:0] PILOT_WORD = 32'h2a5c_d613;
  localparam logic [31:0] PILOT_WORD_RESET = 32'h0f1e_2d3c;
  localparam logic [31:0] PILOT_WORD_AFTER = 32'h7b6a_5948;
  localparam int RESPONSE_WAIT = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        br_valid = 1'b0;
  logic        br_sof = 1'b0;
  logic [47:0] br_i = '0;
  logic [47:0] br_q = '0;
  logic        sym_valid;
  logic        sym_ready = 1'b1;
  logic [23:0] sym_data;
  logic        sym_last;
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
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fde dut (.*);

  // clocks in phase, axi_clk rising on every other rising edge of clk
  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  realtime clk_rise = -1.0;
  realtime axi_rise = -1.0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge axi_clk) begin
    axi_rise = $realtime;
  end

  // reset copies
  int      copy_errors = 0;
  int      core_copy_changes = 0;
  int      axi_copy_changes = 0;
  bit      core_copy_held = 1'b0;
  bit      axi_copy_held = 1'b0;
  realtime core_copy_release = -1.0;
  realtime axi_copy_release = -1.0;

  // A copy that changes between edges is held at x until just after the reader's next edge,
  // because the registers reading it could take either value there. Time 0 is the power-up
  // settling, and the bench's own force and release are not changes of the design.
  event core_copy_late;
  event axi_copy_late;

  always @(dut.core_rst_axi) begin
    if ($realtime > 0 && !core_copy_held && $realtime != core_copy_release) begin
      core_copy_changes++;
      if ($realtime != axi_rise) begin
        copy_errors++;
        $display("ERROR: core_rst_axi changed to %b at %0.3f ns, between rising edges of axi_clk",
                 dut.core_rst_axi, $realtime);
        core_copy_held = 1'b1;
        -> core_copy_late;
      end
    end
  end

  always @(dut.axi_rst_core) begin
    if ($realtime > 0 && !axi_copy_held && $realtime != axi_copy_release) begin
      axi_copy_changes++;
      if ($realtime != clk_rise) begin
        copy_errors++;
        $display("ERROR: axi_rst_core changed to %b at %0.3f ns, between rising edges of clk",
                 dut.axi_rst_core, $realtime);
        axi_copy_held = 1'b1;
        -> axi_copy_late;
      end
    end
  end

  // the simulator can miss a release made in a block sensitive to design signals
  initial begin
    forever begin
      @(core_copy_late);
      force dut.core_rst_axi = 1'bx;
      @(posedge axi_clk);
      #0.001;
      core_copy_release = $realtime;
      release dut.core_rst_axi;
      core_copy_held = 1'b0;
    end
  end

  initial begin
    forever begin
      @(axi_copy_late);
      force dut.axi_rst_core = 1'bx;
      @(posedge clk);
      #0.001;
      axi_copy_release = $realtime;
      release dut.axi_rst_core;
      axi_copy_held = 1'b0;
    end
  end

  // unknown state behind the copies, once the power-up accesses have set every response
  int unknown_errors = 0;
  bit watching = 1'b0;

  always @(posedge axi_clk) begin
    if (watching && $isunknown({dut.u_axi.core_busy, dut.u_axi.core_abort, dut.u_axi.ca_req, s_axi_rvalid,
                                s_axi_bvalid, s_axi_rresp, s_axi_bresp, s_axi_awready, s_axi_wready,
                                s_axi_arready})) begin
      unknown_errors++;
      if (unknown_errors <= 10) begin
        $display("ERROR: unknown AXI state at %0.3f ns: core_busy=%b core_abort=%b ca_req=%b", $realtime,
                 dut.u_axi.core_busy, dut.u_axi.core_abort, dut.u_axi.ca_req,
                 " rvalid=%b bvalid=%b rresp=%b bresp=%b", s_axi_rvalid, s_axi_bvalid, s_axi_rresp, s_axi_bresp,
                 " awready=%b wready=%b arready=%b", s_axi_awready, s_axi_wready, s_axi_arready);
      end
    end
  end

  always @(posedge clk) begin
    if (watching && $isunknown({dut.u_sched.settings_copy, dut.u_sched.stat_reset_drops})) begin
      unknown_errors++;
      if (unknown_errors <= 10) begin
        $display("ERROR: unknown core state at %0.3f ns: settings_copy=%h stat_reset_drops=%h",
                 $realtime, dut.u_sched.settings_copy, dut.u_sched.stat_reset_drops);
      end
    end
  end

  // responses
  int          reads_answered = 0;
  int          writes_answered = 0;
  logic [1:0]  read_resp;
  logic [31:0] read_data;
  logic [1:0]  write_resp;

  always @(posedge axi_clk) begin
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      reads_answered++;
      read_resp = s_axi_rresp;
      read_data = s_axi_rdata;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      writes_answered++;
      write_resp = s_axi_bresp;
    end
  end

  // master
  int access_errors = 0;

  task automatic fail(input string message);
    access_errors++;
    $display("ERROR: %s at %0.3f ns", message, $realtime);
  endtask

  task automatic send_read(input logic [13:0] address);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
  endtask

  task automatic send_write(input logic [13:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit address_taken;
      bit data_taken;
      @(posedge axi_clk);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge clk);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
    end
  endtask

  task automatic await_read(input int earlier, input string what);
    int waited = 0;
    while (reads_answered == earlier && waited < RESPONSE_WAIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (reads_answered == earlier) begin
      fail($sformatf("no read response to %s", what));
    end
  endtask

  task automatic await_write(input int earlier, input string what);
    int waited = 0;
    while (writes_answered == earlier && waited < RESPONSE_WAIT) begin
      @(posedge axi_clk);
      waited++;
    end
    if (writes_answered == earlier) begin
      fail($sformatf("no write response to %s", what));
    end
  endtask

  task automatic check_read(input string what, input logic [13:0] address, input logic [1:0] resp,
                            input logic [31:0] data);
    int earlier = reads_answered;
    send_read(address);
    await_read(earlier, what);
    if (reads_answered == earlier + 1 && (read_resp !== resp || read_data !== data)) begin
      fail($sformatf("%s read %b %h, expected %b %h", what, read_resp, read_data, resp, data));
    end
  endtask

  task automatic check_write(input string what, input logic [13:0] address, input logic [31:0] data,
                             input logic [1:0] resp);
    int earlier = writes_answered;
    send_write(address, data);
    await_write(earlier, what);
    if (writes_answered == earlier + 1 && write_resp !== resp) begin
      fail($sformatf("%s answered %b, expected %b", what, write_resp, resp));
    end
  endtask

  // Samples arrive for 20 cycles in the middle of each core reset, so that RESET_DROPS counts
  // them and the AXI reset then has a count to clear.
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge clk);
    br_valid = 1'b1;
    repeat (20) @(negedge clk);
    br_valid = 1'b0;
    repeat (10) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
  endtask

  // run
  initial begin
    int earlier;
    logic [31:0] reset_drops;

    // power-up
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    check_write("pilot reference write after power-up", PILOT_REF, PILOT_WORD, OKAY);
    check_read("pilot reference read after power-up", PILOT_REF, OKAY, PILOT_WORD);
    watching = 1'b1;

    // core reset while a read waits for the core
    earlier = reads_answered;
    send_read(PILOT_REF);
    @(posedge axi_clk);
    if (reads_answered != earlier) begin
      fail("the pilot reference read was answered before the core reset");
    end
    #(0.3 * AXI_PERIOD);
    core_reset();
    repeat (20) @(posedge axi_clk);
    if (reads_answered != earlier + 1) begin
      fail($sformatf("%0d read responses to the read cut by the core reset", reads_answered - earlier));
    end else if (read_resp !== SLVERR) begin
      fail($sformatf("the read cut by the core reset answered %b", read_resp));
    end
    check_read("ID read after the core reset", ID, OKAY, IDENTITY);
    check_read("pilot reference read after the core reset", PILOT_REF, OKAY, PILOT_WORD);

    // core reset while a write waits for the core
    earlier = writes_answered;
    send_write(PILOT_REF, PILOT_WORD_RESET);
    @(posedge axi_clk);
    if (writes_answered != earlier) begin
      fail("the pilot reference write was answered before the core reset");
    end
    #(0.3 * AXI_PERIOD);
    core_reset();
    repeat (20) @(posedge axi_clk);
    if (writes_answered != earlier + 1) begin
      fail($sformatf("%0d write responses to the write cut by the core reset", writes_answered - earlier));
    end else if (write_resp !== SLVERR) begin
      fail($sformatf("the write cut by the core reset answered %b", write_resp));
    end
    check_read("ID read after the second core reset", ID, OKAY, IDENTITY);
    earlier = reads_answered;
    send_read(PILOT_REF);
    await_read(earlier, "pilot reference read after the second core reset");
    if (read_resp !== OKAY || read_data !== PILOT_WORD && read_data !== PILOT_WORD_RESET) begin
      fail($sformatf("pilot reference read after the second core reset gave %b %h", read_resp, read_data));
    end
    check_write("pilot reference write after the second core reset", PILOT_REF, PILOT_WORD_AFTER, OKAY);
    check_read("pilot reference read back after the second core reset", PILOT_REF, OKAY, PILOT_WORD_AFTER);
    check_read("RESET_DROPS after both core resets", RESET_DROPS, OKAY, 32'd40);

    // AXI reset with a commit waiting for a block boundary
    check_write("commit", CTRL, 32'h8000_0000, OKAY);
    check_read("CTRL with the commit waiting", CTRL, OKAY, 32'h8000_0000);
    @(posedge clk);
    #(0.3 * CLK_PERIOD);
    axi_rst_n = 1'b0;
    repeat (40) @(posedge clk);
    #0.2;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    check_read("CTRL after the AXI reset", CTRL, OKAY, 32'd0);
    check_read("ID read after the AXI reset", ID, OKAY, IDENTITY);
    earlier = reads_answered;
    send_read(RESET_DROPS);
    await_read(earlier, "RESET_DROPS read at the end");
    reset_drops = read_data;
    if (read_resp !== OKAY || $isunknown(reset_drops)) begin
      fail($sformatf("RESET_DROPS read at the end gave %b %h", read_resp, reset_drops));
    end else if (reset_drops != 0) begin
      fail($sformatf("RESET_DROPS is %0d after the AXI reset", reset_drops));
    end
    repeat (20) @(posedge axi_clk);

    $display("core_rst_axi changed %0d times and axi_rst_core %0d times, %0d of them between edges",
             core_copy_changes, axi_copy_changes, copy_errors);
    $display("unknown states: %0d, access errors: %0d", unknown_errors, access_errors);
    if (copy_errors == 0 && unknown_errors == 0 && access_errors == 0) begin
      $display("RESET BENCH PASS");
      $finish;
    end
    $display("RESET BENCH FAIL: %0d copy changes between edges, %0d unknown states, %0d access errors",
             copy_errors, unknown_errors, access_errors);
    $fatal(1, "reset bench failed");
  end

  initial begin
    #20000;
    $display("RESET BENCH FAIL: the run did not end within 20 us");
    $fatal(1, "reset bench hung");
  end

endmodule
