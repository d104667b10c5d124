module fde (clk, rst_n, din, dout);
 input clk;
 input rst_n;
 input [3:0] din;
 output [1:0] dout;

 DFFHQNx1_ASAP7_75t_L q0 (.CLK(clk), .D(din[0]), .QN(dout[0]));
 DFFHQNx1_ASAP7_75t_L q1 (.CLK(clk), .D(din[1]), .QN(dout[1]));
endmodule
