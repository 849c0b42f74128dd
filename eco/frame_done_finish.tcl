# Frame done: final database, parasitics and timing

set ::clock_tree_built 1
source flow/load.tcl
read_def $::env(BUILD)/route.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check the new wiring and every spare cell's place
check_placement -verbose
check_antennas -report_file $build/final_antenna.rpt

# Write before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# Time the fix on extracted wires in each mode at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set eco_nets [get_nets eco_frame_done_*]
foreach mode {shift func} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports $scan_enable]
  }
  puts "finish: mode $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner {ss ff} {
    puts "finish: mode $mode, corner $corner, paths through the fix"
    report_checks -path_delay max -corner $corner -through $eco_nets -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner $corner -through $eco_nets -format full_clock_expanded -digits 1
  }
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
