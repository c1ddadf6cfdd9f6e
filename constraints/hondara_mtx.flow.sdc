# times in ps, capacitance in fF
# The layout flow runs at the functional clocks with scan_en left free, so
# that repair sees the shift paths beside the functional ones.

# core clock
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# trace clock
create_clock -name clk_trace -period 1666 [get_ports clk_trace]
set_clock_uncertainty -setup 50 [get_clocks clk_trace]
set_clock_uncertainty -hold 10 [get_clocks clk_trace]

# Repair splits any net wider than this, which gives scan_en, with a load on
# every flip-flop and clock gate, its buffer tree. Sign-off sets no such limit.
set_max_fanout 24 [current_design]

source constraints/hondara_mtx.common.sdc
source constraints/hondara_mtx.streams.sdc

# the chains at the functional clocks
set scan_budget 500
source constraints/hondara_mtx.scan.sdc

# Hold on the scan inputs is repaired before detailed routing and came out
# 10 ps short of the flow's margin after it, at 0 ps in sign-off. The flow
# gives these ports 15 ps more, so that they keep the margin of the others.
set_input_delay {*}$core -min -15 $core_scan_in
set_input_delay {*}$trace -min -15 [get_ports scan_in[7]]

# scan_en has a budget against each clock, and each holds only for the
# registers of its own domain; the other pairing is no path in the chip
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_trace]
set_false_path -from [get_clocks clk_trace] -through [get_ports scan_en] -to [get_clocks clk_core]
