module fde_lane (clk,
    scan_in,
    in_data,
    out_data);
 input clk;
 input [1:0] scan_in;
 input [3:0] in_data;
 output [3:0] out_data;

 DFFHQNx1_ASAP7_75t_L q0 (.CLK(clk), .D(in_data[0]), .QN(out_data[0]));
endmodule
