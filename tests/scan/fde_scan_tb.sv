`timescale 1ns/1ps

module fde_scan_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 128;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        br_valid = 1'bx;
  logic        br_sof = 1'bx;
  logic [47:0] br_i = 'x;
  logic [47:0] br_q = 'x;
  logic        sym_valid;
  logic        sym_ready = 1'bx;
  logic [23:0] sym_data;
  logic        sym_last;
  logic [13:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'bx;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'bx;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'bx;
  logic [13:0] s_axi_araddr = 'x;
  logic        s_axi_arvalid = 1'bx;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'bx;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fde dut (.*);

  // shift clocks, both edges in the same time step
  always #5 begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  logic [15:0] pattern [$];
  int          shifts = 0;
  int          first_known [CHAINS];
  int          matched [CHAINS];
  int          errors [CHAINS];

  function automatic int longest();
    int result = 0;
    for (int c = 0; c < CHAINS; c++) begin
      result = (LENGTH[c] > result) ? LENGTH[c] : result;
    end
    return result;
  endfunction

  // the bit driven before shift k is expected at scan_out after shift k + LENGTH - 1
  task automatic compare();
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
        first_known[c] = shifts;
      end
      if (shifts >= LENGTH[c]) begin
        if (scan_out[c] === (pattern[shifts - LENGTH[c]][c] ^ INVERTS[c])) begin
          matched[c]++;
        end else begin
          errors[c]++;
          if (errors[c] <= 3) begin
            $display("chain %0d: scan_out %b after %0d shifts, expected %b", c, scan_out[c], shifts,
                     pattern[shifts - LENGTH[c]][c] ^ INVERTS[c]);
          end
        end
      end
    end
  endtask

  initial begin
    int total_errors;

    total_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      matched[c] = 0;
      errors[c] = 0;
    end
    if (CHAINS != $bits(scan_in)) begin
      $error("%0d chains traced for %0d scan inputs", CHAINS, $bits(scan_in));
    end

    // drive at the falling edge, compare after the rising edge
    repeat (longest() + PATTERN_BITS) begin
      pattern.push_back(16'($urandom));
      scan_in = pattern[$];
      @(posedge clk);
      shifts++;
      @(negedge clk);
      compare();
    end

    // every chain must stay unknown until its own length is shifted
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] != LENGTH[c]) begin
        errors[c]++;
        $display("chain %0d: first known bit after %0d shifts, expected after %0d", c, first_known[c], LENGTH[c]);
      end
      $display("chain %0d: %0d flops, %s, %0d bits matched, %0d errors", c, LENGTH[c],
               INVERTS[c] ? "inverting" : "non-inverting", matched[c], errors[c]);
      total_errors += errors[c];
    end

    if (total_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d errors", total_errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
