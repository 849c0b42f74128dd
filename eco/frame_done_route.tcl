# Frame done: route the changed nets alone

set design_input $::env(BUILD)/edit.odb
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# Layers that the changed nets may use
set eco_bottom_layer M2
set eco_top_layer M5

# Read the nets that the edit changed
set changed {}
set channel [open $::env(BUILD)/eco_nets.txt]
while {[gets $channel name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "route: FAIL no net $name"
    exit 1
  }
  dict set changed $name 1
}
close $channel

# A changed net that had wiring above the fix's layers would change them when routed anew.
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]

# Hold every other net in place
# Each routed net that the edit left alone is made special, its wires and vias copied to special shapes, so that
# the router routes around them and moves none. The changed nets lose their wires and are routed anew.
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        puts "route: FAIL [$net getName] has wiring on [[$shape getTechLayer] getName], above $eco_top_layer"
        exit 1
      }
    }
    odb::dbWire_destroy $wire
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wires ($shapes shapes), [dict size $changed] nets to route"

# Route the changed nets
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -congestion_report_file $build/route_congestion.rpt
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -verbose 1
set channel [open $build/route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $markers router markers left"
if {$markers} {
  exit 1
}

# Write the new wiring of the changed nets, which the splice puts into the edited layout
write_def $build/route_changed.def
