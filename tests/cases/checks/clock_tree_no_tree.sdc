create_clock -name clk_core -period 1250 [get_ports clk_core]
create_clock -name clk_trace -period 1666 [get_ports clk_trace]
