# Top pins

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set m5_pitch 0.048
set m5_offset 0.012
set pin_depth 0.2

# Find the blocks and the tiles
set tiles {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
    if {[[$inst getMaster] getName] eq "rms_tile"} {
      lappend tiles $inst
    }
  }
}

# Span of the stream pins
# The pins run under the west spine, the memories and the east spine, between the two stacks, which
# stand on the core's south edge.
set lowest_y [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] yMin}]] 0]
set west_stack_x {}
set east_stack_x {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMin] == $lowest_y} {
    lappend west_stack_x [$box xMax]
    lappend east_stack_x [$box xMin]
  }
}
set west_stack_x [lindex [lsort -integer $west_stack_x] 0]
set east_stack_x [lindex [lsort -integer $east_stack_x] end]
set pin_first [expr {$west_stack_x / double($dbu) + 2.0}]
set pin_last [expr {$east_stack_x / double($dbu) - 2.0}]

# Find the grid's M5 straps within 1 um of the south edge
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"
          && [$box yMin] < $dbu} {
        lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
      }
    }
  }
}

# Tell whether a pin at x keeps two tracks clear of every strap
proc track_is_free {x blocked} {
  foreach span $blocked {
    lassign $span low high
    if {$x + 0.09 > $low && $x - 0.09 < $high} {
      return 0
    }
  }
  return 1
}

# Stream pins
# Read the neighbours' order and spread it evenly, each pin on the nearest free M5 track.
set order_file [open flow/pin_order.txt]
set south_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend south_pins $line
  }
}
close $order_file
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^[sm]_axis_} $name] && $name ni $south_pins} {
    error "stream port $name is missing from flow/pin_order.txt"
  }
}
set pin_step [expr {($pin_last - $pin_first) / ([llength $south_pins] - 1)}]
set index 0
set previous -1.0
foreach pin $south_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "flow/pin_order.txt names $pin, which is no port of the top"
  }
  set wanted [expr {round(($pin_first + $index * $pin_step - $m5_offset) / $m5_pitch)}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x [expr {($wanted + $step) * $m5_pitch + $m5_offset}]
    if {$x > $previous + 2 * $m5_pitch - 1e-6 && [track_is_free $x $blocked]} {
      break
    }
  }
  if {![track_is_free $x $blocked] || $x <= $previous} {
    error "no free M5 track for $pin near [format %.3f $x] um"
  }
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  dict set pin_x $pin $x
  set previous $x
  incr index
}

# Find the register behind a port, through buffers and inverters
proc port_register {net depth} {
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    set inputs {}
    set outputs {}
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
        continue
      }
      if {[$other isInputSignal]} {
        lappend inputs $other
      } elseif {[$other isOutputSignal]} {
        lappend outputs $other
      }
    }
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
      set next [expr {[$iterm isInputSignal] ? [[lindex $outputs 0] getNet] : [[lindex $inputs 0] getNet]}]
      if {$next ne $net} {
        set found [port_register $next [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

# Port registers
# Keep the register of each stream port in the south strip, in a region over its own group of pins.
# A region over the whole span let the output registers gather at the collector, up to 130 um from
# their pins, and the port paths then took long buffer chains. The strip ends one halo under the
# memories, and under the spines at the same height. The regions end two rows below the strip's top: the
# rows above them stay free for the spare islands of the grid squares under the memories and for the
# repair's buffers. Islands that joined the regions left the repair after global routing no rows and it was
# taken back (run 037); kept out of regions that reached the strip's top, three squares under the memories
# had no island, and their registers stood 28.4 um from the nearest one (run 038).
set pins_per_region 8
set memory_bottom {}
foreach inst $blocks {
  if {$inst ni $tiles} {
    lappend memory_bottom [[$inst getBBox] yMin]
  }
}
set memory_bottom [lindex [lsort -integer $memory_bottom] 0]
set strip_top [expr {$memory_bottom - round(1.08 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set region_top [expr {[$core yMin] + (($strip_top - [$core yMin]) / $row_height - 2) * $row_height}]
set port_registers {}
for {set first 0} {$first < [llength $south_pins]} {incr first $pins_per_region} {
  set group [lrange $south_pins $first [expr {$first + $pins_per_region - 1}]]
  set region [odb::dbRegion_create $block "stream_ports_$first"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(([dict get $pin_x [lindex $group 0]] - 1.0) * $dbu)}] 0 \
    [expr {round(([dict get $pin_x [lindex $group end]] + 1.0) * $dbu)}] $region_top
  foreach pin $group {
    set register [port_register [[$block findBTerm $pin] getNet] 0]
    if {$register ne {} && $register ni $port_registers} {
      lappend port_registers $register
      $region addInst $register
    }
  }
}
puts "pins: [llength $port_registers] stream port registers kept under their pins"

# West pins
# Ring, clock, reset, scan and test pins stand where the SoC has them since release 1.3, in the channel between the
# two tiles of the west stack, as flow/pin_order_west.txt lists them.
set west_pins 0
set west_file [open flow/pin_order_west.txt]
foreach line [split [read $west_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin direction layer x y
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: no port $pin for the west edge"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size {0.084 0.024}
  incr west_pins
}
close $west_file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts "pins: $west_pins west pins placed from flow/pin_order_west.txt"
