# Clock tree

set design_input $::env(BUILD)/chains.odb
source flow/load.tcl

set block [ord::get_db_block]

# Take the named macros off the clock while the tree is built
# The tree builder would put them on a tree of their own, clocked apart from the flops that talk to them.
# A macro behind a clock gate of its own goes with its gate, whose clock input is taken off instead.
set detached {}
if {[info exists clock_detached_masters]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_detached_masters} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [clock_port $net] ni [lmap clock [all_clocks] {get_name $clock}]} {
        continue
      }
      foreach driver_pin [$net getITerms] {
        if {[$driver_pin isOutputSignal] && [string match ICG* [[[$driver_pin getInst] getMaster] getName]]} {
          set pin [[$driver_pin getInst] findITerm CLK]
          set net [$pin getNet]
        }
      }
      lappend detached [list $pin [clock_port $net]]
      $pin disconnect
    }
  }
  puts "cts: [llength $detached] macro clock pins or their gates' taken off the clock"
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

# Hang each detached macro or gate on the register tree of its clock
# Each gets a buffer of its own beside its clock pin, driven from the tree clock_macro_lead levels above the
# nearest ungated leaf buffer, so that the macro is clocked a little ahead of the flops around it and loads no
# leaf. A gate is first moved beside its macro's clock pin, which it then drives over a short wire.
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
    set gate [$pin getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found x y
        }
      }
      $gate setLocation $x $y
      if {[info exists clock_macro_gate]} {
        $gate swapMaster [[ord::get_db] findMaster $clock_macro_gate]
      }
    }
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
    for {set level 0} {$level < $clock_macro_lead} {incr level} {
      foreach driver_pin [$feed getITerms] {
        if {[$driver_pin isOutputSignal] && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
          set feed [[[$driver_pin getInst] findITerm A] getNet]
        }
      }
    }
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

# Order each scan chain by clock leaf
# Flops on one leaf net share their clock edge, so the shift path between them needs no hold buffer. Each chain
# keeps its flops, its ends and its route through the band, and only the flops between its ends are taken in
# groups by leaf, each group where its first flop stood.
proc chain_load {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [chain_load [[$inst findITerm Y] getNet]]
    }
  }
  return NULL
}
set regrouped 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  set inst [chain_load [[$block findBTerm "$scan_in\[$chain\]"] getNet]]
  while {$inst ne "NULL" && [llength $flops] < 100000} {
    lappend flops $inst
    set inst [chain_load [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] < 3} {
    error "cts: scan chain $chain has [llength $flops] flops"
  }
  set middle [lrange $flops 1 end-1]
  set groups {}
  foreach inst $middle {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [list [lindex $flops 0]]
  foreach leaf [dict keys $groups] {
    lappend order {*}[dict get $groups $leaf]
  }
  lappend order [lindex $flops end]
  for {set position 1} {$position < [llength $order]} {incr position} {
    set inst [lindex $order $position]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    $inst setDoNotTouch $held
  }
  incr regrouped [llength $flops]
  puts "cts: scan chain $chain of [llength $flops] flops ordered in [dict size $groups] leaf groups"
}

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints

# Repair timing at every corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/cts.odb
