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

# Stream pins
# Each stays at its position of release 1.4 from the south-west corner, in the neighbours' order. The M5 straps
# start at the core's edge, above the pins, so a pin under a strap's span meets no strap, and its net leaves it
# in the core margin.
set order_file [open flow/pin_order.txt]
set south_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lassign $line pin x
    if {![string is double -strict $x]} {
      error "flow/pin_order.txt gives $pin no position"
    }
    lappend south_pins $pin
    dict set pin_x $pin $x
  }
}
close $order_file
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^[sm]_axis_} $name] && $name ni $south_pins} {
    error "stream port $name is missing from flow/pin_order.txt"
  }
}
foreach pin $south_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "flow/pin_order.txt names $pin, which is no port of the top"
  }
  set x [dict get $pin_x $pin]
  if {abs(($x - $m5_offset) / $m5_pitch - round(($x - $m5_offset) / $m5_pitch)) > 1e-3} {
    error "$pin at $x um is off the M5 tracks"
  }
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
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
set regions 0
for {set first 0} {$first < [llength $south_pins]} {incr first $pins_per_region} {
  set group [lrange $south_pins $first [expr {$first + $pins_per_region - 1}]]
  set members {}
  foreach pin $group {
    set register [port_register [[$block findBTerm $pin] getNet] 0]
    if {$register ne {} && $register ni $port_registers && $register ni $members} {
      lappend members $register
    }
  }

  # Make no region for a group whose ports have no register, as its rows would only hold other cells
  if {![llength $members]} {
    continue
  }
  set region [odb::dbRegion_create $block "stream_ports_$first"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(([dict get $pin_x [lindex $group 0]] - 1.0) * $dbu)}] 0 \
    [expr {round(([dict get $pin_x [lindex $group end]] + 1.0) * $dbu)}] $region_top
  foreach register $members {
    $region addInst $register
  }
  lappend port_registers {*}$members
  incr regions
}
puts "pins: [llength $port_registers] stream port registers kept under their pins in $regions regions"

# West pins
# Ring, clock, reset, scan and test pins keep release 1.4's order, south to north, two M4 tracks apart and
# centred in the channel between the two lowest tiles on the west core edge.
set west_file [open flow/pin_order_west.txt]
set west_pins {}
foreach line [split [read $west_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line pin direction layer
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: no port $pin for the west edge"
  }
  lappend west_pins [list $pin $layer]
}
close $west_file
set stack_boxes {}
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend stack_boxes [list [$box yMin] [$box yMax]]
  }
}
set stack_boxes [lsort -integer -index 0 $stack_boxes]
if {[llength $stack_boxes] < 2} {
  error "pins: expected the west stack on the west core edge, found [llength $stack_boxes] tiles"
}
set channel_low [expr {[lindex $stack_boxes 0 1] / double($dbu)}]
set channel_high [expr {[lindex $stack_boxes 1 0] / double($dbu)}]
set m4_pitch 0.048
set m4_offset 0.012
set west_step [expr {2 * $m4_pitch}]
set west_span [expr {([llength $west_pins] - 1) * $west_step}]
set west_first [expr {round((($channel_low + $channel_high - $west_span) / 2 - $m4_offset) / $m4_pitch) * $m4_pitch \
  + $m4_offset}]
if {$west_first - 0.1 < $channel_low || $west_first + $west_span + 0.1 > $channel_high} {
  error "pins: [llength $west_pins] west pins do not fit between $channel_low and $channel_high um"
}
set index 0
foreach entry $west_pins {
  lassign $entry pin layer
  place_pin -pin_name $pin -layer $layer -location [list 0.042 [expr {$west_first + $index * $west_step}]] \
    -pin_size {0.084 0.024}
  incr index
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
puts [format "pins: %d west pins from %.3f to %.3f um" [llength $west_pins] $west_first \
  [expr {$west_first + $west_span}]]
