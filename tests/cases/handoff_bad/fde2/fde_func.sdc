create_clock -name clk -period 714 [get_ports clk]
