# Scan chains and legalization

set design_input $::env(BUILD)/spares.odb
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

# Collect the scan flops with their places, by clock port where the chains name clocks
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set clock [expr {[info exists scan_chain_clocks] ? [clock_port [[$inst findITerm CLK] getNet]] : "all"}]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![info exists scan_chain_clocks]} {
  set scan_chain_clocks [lrepeat $scan_chains all]
}
foreach clock [dict keys $flops] {
  if {$clock ni $scan_chain_clocks} {
    error "scan: [llength [dict get $flops $clock]] flops on clock '$clock', which no chain takes"
  }
}
set count 0

# Cut each clock's flops into one band a chain, from south to north
# Each chain runs east along the lower half of its band and back west along the upper half, so that
# both of its ends lie near the pins.
set report [open $::env(BUILD)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set domain [lsort -integer -index 2 [dict get $flops $clock]]
  set chains_of_clock [lsearch -all -exact $scan_chain_clocks $clock]
  set rank [lsearch -exact $chains_of_clock $chain]
  set share [llength $chains_of_clock]
  set first [expr {$rank * [llength $domain] / $share}]
  set last [expr {($rank + 1) * [llength $domain] / $share - 1}]
  set band [lrange $domain $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

  # Keep a synchronizer's first stage off the end of the chain, where it would drive more than its second stage,
  # and a spare flop too, so that a fix that uses it never loads a scan output
  set end_index [expr {[llength $order] - 1}]
  for {set index $end_index} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index 0] getName]
    if {![string match *first_stage* $name] && ![string match ${spare_prefix}_* $name]} {
      break
    }
  }
  if {$index >= 0 && $index < $end_index} {
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }

  # Feed the chain from its scan input, and let the loads that the input already has follow the chain
  set in_port [$block findBTerm "$scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
    $in_port connect $net
  }
  set followers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend followers $pin
      $pin disconnect
    }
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

  if {[llength $followers]} {
    # Hand the chain on to the block chains that followed the scan input
    foreach pin $followers {
      $pin connect $net
    }
  } else {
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
  }
  incr count [llength $order]
  puts "scan: chain $chain has [llength $order] flops[expr {$clock ne "all" ? " on clock $clock" : ""}][expr {[llength $followers] ? ", then [llength $followers] block chain" : ""}]"
}
close $report
puts "scan: $count flops in $scan_chains chains"

# Hold the spare flops from repair, now that they are on their chains
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Keep the spare cells where this first legalization put them, on their islands, so that the clock tree's and
# the repairs' legalizations move other cells around them; the final database gives them back the status of
# every other placed cell
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set area_report $::env(BUILD)/placed_modules.tsv
source flow/report_area.tcl

write_db $::env(BUILD)/chains.odb
write_def $::env(BUILD)/placed.def
write_verilog $::env(BUILD)/placed.v
