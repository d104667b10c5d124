module fde_sched_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_in,
  output logic [31:0] count
);

  logic pending;

  // the event is registered first so that the 32-bit increment has its own stage
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      count <= '0;
    end else begin
      pending <= event_in;
      if (pending && !(&count)) begin
        count <= count + 32'd1;
      end
    end
  end

endmodule
