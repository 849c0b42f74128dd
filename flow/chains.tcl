# Scan chains and legalization

set design_input $::env(BUILD)/place.odb
source flow/load.tcl
set block [ord::get_db_block]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

# Cut the core into one band a chain, from south to north
# Each chain runs east along the lower half of its band and back west along the upper half, so that
# both of its ends lie near the pins.
set report [open $::env(BUILD)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # Feed the chain from its scan input
  set in_port [$block findBTerm "$scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
    $in_port connect $net
  }

  # Link each flop to the next
  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    puts $report "$chain\t$position\t[string map {\\ {}} [$inst getName]]"
    incr position
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # Move the scan output off its tie cell onto the last flop
  set out_port [$block findBTerm "$scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach pin [$old_net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$old_net getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $chain has [llength $order] flops"
}
close $report
puts "scan: $count flops in $scan_chains chains"

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set area_report $::env(BUILD)/placed_modules.tsv
source flow/report_area.tcl

write_db $::env(BUILD)/chains.odb
write_def $::env(BUILD)/placed.def
write_verilog $::env(BUILD)/placed.v
