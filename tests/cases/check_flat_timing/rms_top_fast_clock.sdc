# Top constraints with the core clock at 500 ps, for scripts/flat_timing.tcl

source constraints/rms_top.func.sdc
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
