# times in ps, capacitance in fF
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_input_delay 100 -clock clk_core [get_ports stim_ready]
set_output_delay 100 -clock clk_core [get_ports stim_valid]
set_load 10 [get_ports stim_valid]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
