# Detailed route

set design_input $::env(BUILD)/groute.odb
set ::clock_tree_built 1
source flow/load.tcl

# Route on the tracks
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer -verbose 1

write_db $::env(BUILD)/route.odb
