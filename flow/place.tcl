# Global placement

set design_input $::env(BUILD)/pdn.odb
source flow/load.tcl

# Place
global_placement -timing_driven -density $place_density

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $::env(BUILD)/place.odb
