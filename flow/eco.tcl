# Timing ECO on the routed database

set design_input $::env(BUILD)/route.odb
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

# Extract each corner and give the timer its wires
# The kit's rules hold a single model, so the slow corner's max RC and the fast corner's min RC both
# come from model 0, as in sign-off.
set extraction_models {ss 0 ff 0}
proc extract_corners {} {
  global build platform extraction_models
  dict for {corner model} $extraction_models {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_$corner.spef
    read_spef -corner $corner $build/eco_$corner.spef
  }
}

# Describe each cell by master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        lappend nets [[$pin getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# Collect setup at SS, hold at FF and the limits
proc slack_figures {} {
  return [list \
    setup_ps [format %.1f [sta::worst_slack -max -corner [sta::find_corner ss]]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    hold_ps [format %.1f [sta::worst_slack -min -corner [sta::find_corner ff]]] \
    slew_violations [sta::max_slew_violation_count] \
    capacitance_violations [sta::max_capacitance_violation_count] \
    fanout_violations [sta::max_fanout_violation_count]]
}

# Time the routed database
extract_corners
set before [slack_figures]
puts "eco: before, $before"
set states_before [cell_states]

# Repair what misses the flow's limits and margins
# Each repair runs only where the extracted timing misses, because repair_design also buffers routed nets
# that meet their limits, and at the top that took about 1,000 buffers on a clean database.
global_route -start_incremental
if {[dict get $before slew_violations] + [dict get $before capacitance_violations] + [dict get $before fanout_violations] > 0} {
  repair_design
}
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}

# Repair what misses under the crosstalk bound
# With every coupling capacitor doubled each neighbour switches against the net at SS, and with none each switches
# along with it at FF. The few ends that miss there get buffers and sizes, since spacing cannot cure hold. The
# extracted wires are read back as they are afterwards, and the margins are checked again.
if {[info exists crosstalk_bound] && $crosstalk_bound} {
  read_spef -corner ss -coupling_reduction_factor 2 $build/eco_ss.spef
  read_spef -corner ff -coupling_reduction_factor 0 $build/eco_ff.spef
  set bound_before [list setup_ps [format %.1f [sta::worst_slack -max -corner [sta::find_corner ss]]] \
    hold_ps [format %.1f [sta::worst_slack -min -corner [sta::find_corner ff]]]]
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0 {*}$::hold_repair_options
  }
  set bound_after [list setup_ps [format %.1f [sta::worst_slack -max -corner [sta::find_corner ss]]] \
    hold_ps [format %.1f [sta::worst_slack -min -corner [sta::find_corner ff]]]]
  puts "eco: under the crosstalk bound, before $bound_before, after $bound_after"
  read_spef -corner ss $build/eco_ss.spef
  read_spef -corner ff $build/eco_ff.spef
  if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  }
}
global_connect

# Legalize the new and resized cells alone
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kept [expr {[dict exists $states_before $name] && [lindex [dict get $states_before $name] 0] eq $master}]
  if {$kept && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Count what changed
# A new, resized or moved cell takes all its nets along, and a kept cell only the nets of its reconnected pins.
set states_after [cell_states]
set added 0
set resized 0
set moved 0
set removed 0
set touched {}
dict for {name state} $states_after {
  lassign $state master location orient pins
  if {![dict exists $states_before $name]} {
    incr added
    set changed_pins [dict keys $pins]
    set old_pins {}
  } else {
    lassign [dict get $states_before $name] old_master old_location old_orient old_pins
    if {$old_master ne $master} {
      incr resized
      set changed_pins [dict keys $pins]
    } elseif {$old_location ne $location || $old_orient ne $orient} {
      incr moved
      set changed_pins [dict keys $pins]
    } else {
      set changed_pins {}
      foreach pin [lsort -unique [concat [dict keys $pins] [dict keys $old_pins]]] {
        if {![dict exists $pins $pin] || ![dict exists $old_pins $pin] || [dict get $pins $pin] ne [dict get $old_pins $pin]} {
          lappend changed_pins $pin
        }
      }
    }
  }
  foreach pin $changed_pins {
    foreach side [list $pins $old_pins] {
      if {[dict exists $side $pin]} {
        dict set touched [dict get $side $pin] 1
      }
    }
  }
}
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
    foreach net [dict values [lindex $state 3]] {
      dict set touched $net 1
    }
  }
}

# Take the wires off every net whose pins changed or moved
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Route the changed nets
set drc_report $build/eco_drc.rpt
if {$rerouted > 0} {
  detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer -verbose 1
} else {
  puts "eco: nothing to fix, the routed database stays as it is"
  close [open $drc_report w]
}
set channel [open $drc_report]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "eco: $markers router markers left"

# Write before extraction, which drops the router's patches
write_db $build/eco.odb

# Time the result
extract_corners
set after [slack_figures]
puts "eco: after, $after"

# Write the timing report
set report $build/eco_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -format end > $report
report_checks -corner ss -path_delay max -digits 1 >> $report
report_checks -corner ff -path_delay min -group_path_count 5 -format end >> $report
report_checks -corner ff -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 >> $report

# Write the summary
set summary [open $build/eco_summary.rpt w]
puts $summary "item\tbefore\tafter"
foreach key {cells_added cells_resized cells_moved cells_removed nets_rerouted router_markers} \
  value [list $added $resized $moved $removed $rerouted $markers] {
  puts $summary "$key\t-\t$value"
}
foreach {key value} $before {
  puts $summary "$key\t$value\t[dict get $after $key]"
}
close $summary
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, $rerouted nets rerouted"
