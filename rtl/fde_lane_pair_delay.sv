module fde_lane_pair_delay #(
  parameter int SAMPLE_W = 32,
  parameter int ADDR_W = 7,
  parameter int LENGTH = 254
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [SAMPLE_W-1:0]   feedback,
  output logic [SAMPLE_W-1:0]   delayed,
  output logic                  wen,
  output logic [ADDR_W-1:0]     waddr,
  output logic [2*SAMPLE_W-1:0] wdata,
  output logic                  ren,
  output logic [ADDR_W-1:0]     raddr,
  input  logic [2*SAMPLE_W-1:0] rdata
);

  // a word written on an odd phase is read back LENGTH - 3 cycles later, on an even one
  localparam logic [ADDR_W-1:0] READ_START = ADDR_W'(-(LENGTH - 2) / 2);

  logic phase;
  logic [SAMPLE_W-1:0] held;
  logic [2*SAMPLE_W-1:0] read_word;

  // word counters
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      waddr <= '0;
      raddr <= READ_START;
    end else begin
      phase <= ~phase;
      if (phase) begin
        waddr <= waddr + 1'b1;
        raddr <= raddr + 1'b1;
      end
    end
  end

  // writes and reads on opposite phases never meet on one word
  assign wen = phase;
  assign ren = ~phase;
  assign wdata = {feedback, held};

  always_ff @(posedge clk) begin
    if (!phase) begin
      held <= feedback;
    end
    if (phase) begin
      read_word <= rdata;
    end
  end

  assign delayed = phase ? read_word[2*SAMPLE_W-1:SAMPLE_W] : read_word[SAMPLE_W-1:0];

endmodule
