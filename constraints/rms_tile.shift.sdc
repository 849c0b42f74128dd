# Tile constraints, mode shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports
# Hold scan_en high, so that every flop shifts and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set data_inputs [get_ports {rst_n scan_en scan_in* ctl_* win_* wgt_*}]
set data_outputs [get_ports {quad_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 $data_outputs

# Port budgets
# The top drives scan_in and takes scan_out through registers on the same clock, so each side of
# the boundary gets 48% of the shift period, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4800 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 4800 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
