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

# Lay the grid over the core from its lower left corner, or from an origin offset from it
# A level whose blocks moved may keep its grid where it stood against them, so that no island lands in a new place.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
lassign [expr {[info exists spare_grid_origin] ? $spare_grid_origin : {0 0}}] origin_x origin_y
if {$origin_x > 0 || $origin_y > 0 || $origin_x <= -$spare_pitch || $origin_y <= -$spare_pitch} {
  error "spares: spare_grid_origin must lie within one pitch below and left of the core's corner"
}
set grid_x0 [expr {[$core xMin] + round($origin_x * $dbu)}]
set grid_y0 [expr {[$core yMin] + round($origin_y * $dbu)}]
set columns [expr {int(ceil(double([$core xMax] - $grid_x0) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core yMax] - $grid_y0) / $pitch))}]
set piece [expr {round($spare_row_piece * $dbu)}]

# Width of an island
# build_island lays the cells along two rows, the first half of them on the lower one.
set island_width 0
set row_width 0
set position 0
set island_size [tcl::mathop::+ {*}[dict values $spare_island]]
dict for {master_name count} $spare_island {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$position == $island_size / 2} {
      set island_width [expr {max($island_width, $row_width)}]
      set row_width 0
    }
    incr row_width [$master getWidth]
    incr position
  }
}
set island_width [expr {max($island_width, $row_width)}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]

# Remove the places whose island would overlap a fence
# An island spans [x - piece/2, x - piece/2 + island_width] on two rows from y. A fence's legalization keeps
# cells of other groups out of it, and island cells that joined a stream port fence filled the rows that the
# repair after global routing needed there (run 037), so no island stands in a fence.
proc outside_fences {low high y} {
  global block piece island_width row_height
  set spans [list [list $low $high]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box yMin] >= $y + 2 * $row_height || [$box yMax] <= $y} {
        continue
      }
      set blocked_low [expr {[$box xMin] - $island_width + $piece / 2}]
      set blocked_high [expr {[$box xMax] + $piece / 2}]
      set next {}
      foreach span $spans {
        lassign $span span_low span_high
        if {$blocked_high <= $span_low || $blocked_low >= $span_high} {
          lappend next $span
          continue
        }
        if {$blocked_low > $span_low} {
          lappend next [list $span_low $blocked_low]
        }
        if {$blocked_high < $span_high} {
          lappend next [list $blocked_high $span_high]
        }
      }
      set spans $next
    }
  }
  return $spans
}

# Find the island's place in one grid square
# The place is the point nearest the square's centre on a row piece of at least spare_row_piece inside the
# square, kept half a piece from the piece's ends and clear of every fence. Squares without such a place get
# no island.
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
    set y [$box yMin]
    foreach span [outside_fences [expr {$left + $piece / 2}] [expr {$right - $piece / 2}] $y] {
      lassign $span low high
      set x [expr {min(max($centre_x, $low), $high)}]
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the fence that holds a cell
proc fence_holding {inst} {
  global block
  set cell [$inst getBBox]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] \
        && [$cell yMax] > [$box yMin]} {
        return [$region getName]
      }
    }
  }
  return {}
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
  # The flops are held once the chain stage has stitched them.
  foreach inst $cells {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  return $cells
}

# Build the islands
set islands 0
set spare_cells 0
set report [open $::env(BUILD)/spare_islands.tsv w]
puts $report "island\tcolumn\trow\tx_um\ty_um"
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$grid_x0 + $column * $pitch}]
    set y0 [expr {$grid_y0 + $row * $pitch}]
    set x1 [expr {min($x0 + $pitch, [$core xMax])}]
    set y1 [expr {min($y0 + $pitch, [$core yMax])}]
    set place [island_place $x0 $y0 $x1 $y1]
    if {![llength $place]} {
      continue
    }
    lassign $place x y
    set name ${spare_prefix}_${column}_$row
    set cells [build_island $name [expr {$x - $piece / 2}] $y]
    incr spare_cells [llength $cells]
    puts $report [format "%s\t%d\t%d\t%.3f\t%.3f" $name $column $row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr islands
  }
}
close $report
puts "spares: $islands islands of [dict size $spare_island] kinds, $spare_cells cells, on a grid of $columns by $grid_rows squares of $spare_pitch um"

# Give each other clock domain its spare flops
# They stand on the row point nearest the centre of the domain's registers, with a tie of their own, and
# the chain stage puts them on that clock's chain.
set flop_master_name [lindex [lsearch -inline -glob [dict keys $spare_island] SDF*] 0]
set tie_master [[ord::get_db] findMaster [lsearch -inline -glob [dict keys $spare_island] TIELO*]]
dict for {clock count} $spare_domain_flops {
  set domain_net [[$block findBTerm $clock] getNet]
  set sum_x 0
  set sum_y 0
  set registers 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match ${spare_prefix}_* [$inst getName]]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr registers
    }
  }
  if {$registers == 0} {
    error "spares: no registers on clock $clock"
  }
  set centre_x [expr {$sum_x / $registers}]
  set centre_y [expr {$sum_y / $registers}]
  lassign [island_place [expr {$centre_x - $pitch}] [expr {$centre_y - $pitch}] [expr {$centre_x + $pitch}] \
    [expr {$centre_y + $pitch}]] x y
  set cells [list [odb::dbInst_create $block $tie_master ${spare_prefix}_${clock}_[lindex [split [$tie_master getName] _] 0]_0]]
  set tie_net [odb::dbNet_create $block [[lindex $cells 0] getName]_net]
  [[lindex $cells 0] findITerm L] connect $tie_net
  for {set index 0} {$index < $count} {incr index} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master_name] \
      ${spare_prefix}_${clock}_[lindex [split $flop_master_name _] 0]_$index]
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect $domain_net
    [$flop findITerm SE] connect $enable_net
    lappend cells $flop
  }
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x - $piece / 2 + $offset}] $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch [expr {![[$inst getMaster] isSequential]}]
    incr offset [[$inst getMaster] getWidth]
  }
  puts [format "spares: %d flops on clock %s at %.1f %.1f um, beside %d registers" $count $clock \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $registers]
}

# Check that no spare cell stands in a fence
set fenced 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [fence_holding $inst] ne {}} {
    puts "spares: [$inst getName] stands in fence [fence_holding $inst]"
    incr fenced
  }
}
if {$fenced} {
  error "spares: $fenced spare cells stand in a fence"
}
puts [format "spares: islands %.3f um wide on two rows, none in a fence" [expr {double($island_width) / $dbu}]]

# Join the new cells to the supplies
global_connect

write_db $::env(BUILD)/spares.odb
