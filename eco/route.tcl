# Incremental route of the edited nets

set design_input $::env(BUILD)/edit.odb
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# Read the nets that the edit left without wires
set nets {}
set channel [open $::env(BUILD)/edit_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
close $channel
puts "route: [llength $nets] nets to route"

# Route them globally around the others
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

# Route them on the tracks
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer -verbose 1
set channel [open $build/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers router markers left"

write_db $build/route.odb
