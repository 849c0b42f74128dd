# Top constraints, mode shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock at the shift rate
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros twice as much, because their only timing view is the typical one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# Test ports
# Hold scan_en high, so that every flop shifts and every clock gate passes the clock, and test_mode high,
# so that the tester drives both resets straight past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port environment
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_en test_mode}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester drives every input and takes every output on the clock of its domain, with 40% of the shift
# period on each side.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Core clock domain
set_input_delay {*}$core_clock -max 4000 [concat $core_inputs $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [concat $core_inputs $core_scan_inputs]
set_output_delay {*}$core_clock -max 4000 [concat $core_outputs $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [concat $core_outputs $core_scan_outputs]

# Ring clock domain
set_input_delay {*}$ring_clock -max 4000 [concat $ring_inputs [get_ports {scan_in[8]}]]
set_input_delay {*}$ring_clock -min 0 [concat $ring_inputs [get_ports {scan_in[8]}]]
set_output_delay {*}$ring_clock -max 4000 [concat $ring_outputs [get_ports {scan_out[8]}]]
set_output_delay {*}$ring_clock -min 0 [concat $ring_outputs [get_ports {scan_out[8]}]]

# Resets
# rst_n and ring_rst_n stay asynchronous and steady while shifting. test_mode takes them past their
# synchronizers to every register of their domain, and rst_n also to the ring side's copy of the core
# reset. Bound them to half the shift period and leave hold unchecked, because the tester changes them
# only between shift sequences.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk ring_clk}]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {clk ring_clk}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# Crossings between the core and ring clocks
# The two clocks stay asynchronous while shifting, and no chain crosses between them. Every path between
# them ends in the first stage of an rms_sync or in a register that holds the other side's data until the
# handshake has passed those synchronizers. Bound each direction to half the shift period and leave hold
# unchecked, because the handshake does not sample the data until it has settled.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
