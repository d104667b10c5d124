module fde_lane_word_delay #(
  parameter int SAMPLE_W = 34,
  parameter int WORD_W = 64,
  parameter int ADDR_W = 6,
  parameter int LENGTH = 63
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [SAMPLE_W-1:0] feedback,
  output logic [SAMPLE_W-1:0] delayed,
  output logic                wen,
  output logic [ADDR_W-1:0]   waddr,
  output logic [WORD_W-1:0]   wdata,
  output logic                ren,
  output logic [ADDR_W-1:0]   raddr,
  input  logic [WORD_W-1:0]   rdata
);

  // the read address runs LENGTH - 2 words behind the write address
  localparam logic [ADDR_W-1:0] READ_START = ADDR_W'(-(LENGTH - 2));

  // word counters
  always_ff @(posedge clk) begin
    if (rst) begin
      waddr <= '0;
      raddr <= READ_START;
    end else begin
      waddr <= waddr + 1'b1;
      raddr <= raddr + 1'b1;
    end
  end

  assign wen = 1'b1;
  assign ren = 1'b1;
  assign wdata = {{(WORD_W-SAMPLE_W){1'b0}}, feedback};

  always_ff @(posedge clk) begin
    delayed <= rdata[SAMPLE_W-1:0];
  end

endmodule
