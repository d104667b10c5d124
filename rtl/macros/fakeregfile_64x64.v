// behavioural model of the kit register file, whose shipped model has the ports of a single-port RAM
module fakeregfile_64x64 (
  input              wclk,
  input              wen_in,
  input  [5:0]       waddr_in,
  input  [63:0]      wdata_in,
  input  [63:0]      wmask_in,
  input              rclk,
  input              ren_in,
  input  [5:0]       raddr_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read of the word being written in the same cycle is undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
