module fde (clk, scan_in, din, dout);
 input clk;
 input [1:0] scan_in;
 input [3:0] din;
 output [3:0] dout;

 fde_lane \g_lane[0].u_lane  (.clk(clk),
    .rst(scan_in[1]),
    .scan_in(scan_in[0]),
    .in_data({din[3],
    din[2],
    din[1],
    din[0]}),
    .out_data({dout[3],
    dout[2],
    dout[1],
    dout[0]}));
endmodule
