# Clock tree

set design_input $::env(BUILD)/chains.odb
source flow/load.tcl

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

# Repair timing at every corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/cts.odb
