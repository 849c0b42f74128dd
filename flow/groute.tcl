# Global route

set design_input $::env(BUILD)/cts.odb
set ::clock_tree_built 1
source flow/load.tcl

# Route on the gcell grid
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(BUILD)/groute_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/groute_congestion_final.rpt -verbose
write_guides $::env(BUILD)/groute.guide
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/groute.odb
