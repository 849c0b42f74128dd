# Tile constraints, mode func

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test ports
# Hold scan_en low, since functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Port environment
set data_inputs [get_ports {rst_n scan_en scan_in* ctl_* win_* wgt_*}]
set data_outputs [get_ports {quad_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 $data_outputs

# Port budgets
# A spine register in the top drives every input and a tile register captures it, and the tile output
# register feeds a top register, so each side of the boundary gets 450 ps (48%) of the 941 ps period.
# The 20 ps minimum covers the least clock-to-output of the spine register at FF.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs
set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
