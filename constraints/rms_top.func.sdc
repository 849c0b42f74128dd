# Top constraints, mode func

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 20000 [get_ports ring_clk]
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
# Hold scan_en low and test_mode low, since functional mode neither shifts nor bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port environment
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers, so that they hold once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Input stream
# The CSI-2 receiver abuts the block and takes 380 ps of the core period on each side.
set_input_delay {*}$core_clock -max 380 $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Output stream
# The Bayer front end sits across a channel and takes 425 ps of the core period on each side.
set_output_delay {*}$core_clock -max 425 $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_input_delay {*}$core_clock -max 425 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# Configuration ring
set_input_delay {*}$ring_clock -max 10000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 10000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan ports
# The chains carry no functional data, but their ends stay timed on the clock of their chain. Chains 0 to 7
# run on the core clock and chain 8 on the ring clock.
set_input_delay {*}$core_clock -max 300 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 300 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 10000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 10000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# Test inputs
# Both are static in this mode. The flow frees scan_en to repair the shift paths for hold, and gives its
# buffer tree across the die the whole period.
set_input_delay {*}$core_clock -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# Resets
# rst_n and ring_rst_n are asynchronous and reach only the first stage of their reset synchronizers
# (u_core_reset and u_ring_reset). Bound each to one core period and leave hold unchecked, because the
# synchronizer resolves whatever edge arrives.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_clocks ring_clk]

# Crossings between the core and ring clocks
# The clocks are asynchronous. Every path between them ends in the first stage of an rms_sync (request,
# acknowledge, core reset state) or in a register that holds the other side's data until the handshake
# has passed those synchronizers. Bound each direction to one core period, so that the held data settles
# before the synchronized request can take it, and leave hold unchecked, because the handshake does not
# sample the data until it has settled.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
