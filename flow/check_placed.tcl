# Placed design check

source flow/load.tcl
read_db $::env(BUILD)/chains.odb
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  puts "check: FAIL $text"
  incr ::failures
}

# Note each query pattern that finds nothing
# Every pattern is looked up alone, so that one name that matches nothing shows beside others that match.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::check_$command
  proc $command {args} [format {
    set objects [::check_%1$s {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args && [llength $args] > 0} {
      foreach pattern [lindex $args end] {
        if {![llength [::check_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::unmatched "%1$s $pattern"
        }
      }
    }
    return $objects
  } $command]
}

# Read the mode's constraints
# check_setup covers unclocked registers, inputs without delay, unconstrained endpoints, loops and clocks.
set mode $::env(MODE)
read_sdc [set sdc_$mode]
foreach item $unmatched {
  fail "$mode: constraint matches nothing: $item"
}
if {![check_setup -verbose]} {
  fail "$mode: check_setup found unconstrained paths or endpoints"
}
puts "check: $mode constraints read"

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Placement
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        puts "check: supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

# Verdict
if {$failures} {
  puts "check: $mode: failed with $failures faults"
  exit 1
}
puts "check: $mode: passed"
