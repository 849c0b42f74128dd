# Fill and final database

set design_input $::env(BUILD)/eco.odb
set ::clock_tree_built 1
source flow/load.tcl

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# The spare cells are firm from the chain stage's legalization on, so that no later legalization moves them off
# their islands; the final database gives them back the status of every other placed cell.
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr spare_cells
  }
}
puts "finish: $spare_cells spare cells placed as every other cell"

# Write before extraction, which drops the router's patches
write_db $::env(BUILD)/final.odb
write_def $::env(BUILD)/final.def
write_verilog -remove_cells $fill_cells $::env(BUILD)/final.v

# Report at every corner on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef
puts "finish: scan_en free"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Report again in functional mode, as sign-off times it
set_case_analysis 0 [get_ports $scan_enable]
puts "finish: mode func"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set area_report $::env(BUILD)/final_modules.tsv
source flow/report_area.tcl

# Run the level's own steps on the final database
if {[info exists finish_scripts]} {
  foreach script $finish_scripts {
    source $script
  }
}
