# Clock tree

set design_input $::env(BUILD)/chains.odb
source flow/load.tcl

set block [ord::get_db_block]

# Take the named macros off the clock while the tree is built
# The tree builder would put them on a tree of their own, clocked apart from the flops that talk to them.
set detached {}
if {[info exists clock_detached_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_detached_masters} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isInputSignal] && $net ne "NULL" && [clock_port $net] in [lmap clock [all_clocks] {get_name $clock}]} {
        lappend detached [list $pin [clock_port $net]]
        $pin disconnect
      }
    }
  }
  puts "cts: [llength $detached] macro clock pins taken off the clock"
}

# Free the spare flops while the tree is built, since the tree builder stops at a flop under dont_touch
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hold the spare flops again, now that they hang on the tree
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "cts: [llength $spare_flops] spare flops on the tree and held from repair"

# Tell whether a clock net reaches its port through tree buffers alone, with no clock gate on the way
proc ungated {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Hang each detached macro on the register tree of its clock
# Each macro gets a buffer of its own beside its clock pin, driven from the net that feeds the nearest
# ungated leaf buffer, so that it is clocked with the flops around it and loads no leaf.
if {[llength $detached]} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net]} {
      continue
    }
    foreach pin [$net getITerms] {
      set driver [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
        lassign [$driver getLocation] x y
        dict set leaves $net [list $x $y [clock_port $net] [[$driver findITerm A] getNet]]
      }
    }
  }
  set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  foreach entry $detached {
    lassign $entry pin clock
    lassign [$pin getAvgXY] found x y
    set best NULL
    set best_distance inf
    dict for {net place} $leaves {
      lassign $place leaf_x leaf_y leaf_clock
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_clock eq $clock && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "cts: no leaf of clock $clock for [[$pin getInst] getName]"
    }
    set feed [lindex [dict get $leaves $best] 3]
    set name [string map {/ _ \\ {} [ _ ] _ . _} [[$pin getInst] getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked from %s through its own buffer, %.1f um from the leaf" [[$pin getInst] getName] \
      [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  global_connect
  detailed_placement
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

# Repair timing at every corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/cts.odb
