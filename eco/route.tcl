# Incremental route and setup repair of the edit

set design_input $::env(BUILD)/edit.odb
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# Read the cells that the edit added, which the repair may size like the unit's own
set ::eco_new {}
set channel [open $::env(BUILD)/edit_cells.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind eq "added"} {
    dict set ::eco_new $name 1
  }
}
close $channel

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

# Extract each corner and give the timer its wires
# The slow corner's max RC and the fast corner's min RC both come from the kit's single model.
proc extract_corners {} {
  global build platform
  foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/route_$corner.spef
    read_spef -corner $corner $build/route_$corner.spef
  }
}

# Repair setup on extracted wires, legalize what changed and route its nets again
proc repair_round {round margin} {
  global block build signal_layers top_routing_layer
  extract_corners
  puts [format "route: round %d, setup %.1f ps, hold %.1f ps before repair" $round \
    [sta::worst_slack -max -corner [sta::find_corner ss]] [sta::worst_slack -min -corner [sta::find_corner ff]]]
  set states_before {}
  foreach inst [$block getInsts] {
    dict set states_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Hold every cell outside the changed unit
  # The repair would otherwise lift paths of the released top that lie under the margin far from the change, and
  # the gates that it resized next to the unit moved when legalized, which the frozen placement does not allow.
  set unit $::env(ECO_UNIT)
  set held {}
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]] || [$inst isDoNotTouch] || [dict exists $::eco_new [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "route: round $round, [llength $held] cells outside $unit held"

  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin $margin
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  global_connect

  # Legalize the new and resized cells alone
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $states_before $name] && [dict get $states_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Take the wires off the nets of every new or resized cell, and route them again
  set rerouted {}
  foreach inst $changed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build/route_congestion_$round.rpt
  detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -verbose 1
  set channel [open $build/route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "route: round $round, [llength $changed] cells added or resized, [dict size $rerouted] nets rerouted, $markers router markers left"
}

# Repair setup up to the released top's margin, twice, since the first round's cells move when legalized
# The new cones lengthen the page lookup, and the default repair effort stops far short of the margin there.
source tools/repair_effort.tcl
repair_round 1 $::env(ECO_SETUP_MARGIN)
repair_round 2 $::env(ECO_SETUP_MARGIN)

write_db $build/route.odb
