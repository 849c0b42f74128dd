# Spare cell islands

set design_input $::env(BUILD)/place.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nets that the spare flops share with the design
set clock_net [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "spares: no net on port $spare_clock or $scan_enable"
}

# Lay the grid over the core from its lower left corner
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set piece [expr {round($spare_row_piece * $dbu)}]

# Find the island's place in one grid square
# The place is the point nearest the square's centre on a row piece of at least spare_row_piece inside the
# square, kept half a piece from the piece's ends. Squares without such a piece get no island.
proc island_place {x0 y0 x1 y1} {
  global block piece
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set left [expr {max([$box xMin], $x0)}]
    set right [expr {min([$box xMax], $x1)}]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || $right - $left < $piece} {
      continue
    }
    set x [expr {min(max($centre_x, $left + $piece / 2), $right - $piece / 2)}]
    set y [$box yMin]
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# Build one island
# The cells stand side by side along two rows from the island's place, and the legalizer of the next stage
# moves them onto free sites nearby. Each tie cell feeds its own group of inputs, so that no tie drives more than 14.
proc build_island {name x y} {
  global block spare_island clock_net enable_net
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set cells {}
  dict for {master_name count} $spare_island {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [lindex [split $master_name _] 0]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [odb::dbInst_create $block $master ${name}_${kind}_$index]
    }
  }

  # Place them in two rows
  set offset 0
  set half [expr {[llength $cells] / 2}]
  set position 0
  foreach inst $cells {
    set row [expr {$position < $half ? 0 : 1}]
    if {$position == $half} {
      set offset 0
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    incr position
  }

  # Tie the inputs
  set ties {}
  foreach inst $cells {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      continue
    }
    set flop [string match SDF* $master_name]
    set tie [lindex $ties [expr {$flop || [regexp {^(AO|OA|XOR)} $master_name]}]]
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set pin_name [[$pin getMTerm] getName]
      if {$flop && $pin_name eq "CLK"} {
        $pin connect $clock_net
      } elseif {$flop && $pin_name eq "SE"} {
        $pin connect $enable_net
      } elseif {$flop && $pin_name eq "SI"} {
        continue
      } else {
        $pin connect $tie
      }
    }
  }

  # Keep the repair stages off the gates and ties
  # The flops stay free until the tree is built, since the tree builder stops at a flop under dont_touch.
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

# Build the islands
set islands 0
set spare_cells 0
set report [open $::env(BUILD)/spare_islands.tsv w]
puts $report "island\tcolumn\trow\tx_um\ty_um"
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $pitch}]
    set y0 [expr {[$core yMin] + $row * $pitch}]
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    set place [island_place $x0 $y0 $x1 $y1]
    if {![llength $place]} {
      continue
    }
    lassign $place x y
    set name ${spare_prefix}_${column}_$row
    incr spare_cells [build_island $name [expr {$x - $piece / 2}] $y]
    puts $report [format "%s\t%d\t%d\t%.3f\t%.3f" $name $column $row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr islands
  }
}
close $report
puts "spares: $islands islands of [dict size $spare_island] kinds, $spare_cells cells, on a grid of $columns by $grid_rows squares of $spare_pitch um"

# Join the new cells to the supplies
global_connect

write_db $::env(BUILD)/spares.odb
