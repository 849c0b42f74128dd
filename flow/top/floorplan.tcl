# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Grids
set site_width 0.054
set row_height 0.270
set m4_pitch 0.048

# Round to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Find the instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc master_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}

proc master_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])}]
}

# Place a block with its lower left corner at x y and keep it there
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Blocks
set tiles [instances_of rms_tile]
set line_macros [instances_of fakeram7_2048x39]
set weight_macros [instances_of fakeram_256x128]
if {[llength $tiles] != 8 || [llength $line_macros] != 5 || [llength $weight_macros] != 1} {
  error "floorplan expects 8 tiles, 5 line store macros and 1 weight store macro"
}
set tile_width [master_width [lindex $tiles 0]]
set tile_height [master_height [lindex $tiles 0]]

# Channels
# Channels between the tiles of a pair stay under the 10 um limit. Each pair of memories that face
# each other holds its hold buffers and line store control in the channel between them.
set tile_channel 9.99
set pair_channel 9.99

# Keep the rails on the core's edge rows inside the die
set core_margin 1.08

# Keep blocks that stand back to back apart by the spacing that wide M4 needs, since their obstructions
# cover them whole
set block_gap 0.072

# Leave a channel on the west edge between the two tiles of the west stack for the ring, clock, reset
# and test pins, which need 42 pins two M4 tracks apart and room for the pin placer's margins. Above the
# west stack, the pins' nets met the north pair's copy and the global route overflowed there.
set west_pin_gap 5.4

# Leave a passage of 5.2 um between the memories and the north row, which the rows do not enter
set passage_height 5.2

# North row
# Two facing pairs stand back to back across the north edge: tiles 4 and 5 face the first channel and
# tiles 6 and 7 the second. Tile origins sit on M4 tracks, so the tile pins do too.
set pair_pitch [snap_down [expr {$tile_width + $tile_channel}] $site_width]
set back_pitch [snap_up [expr {$tile_width + $block_gap}] $site_width]
set north_x [list $core_margin]
foreach step [list $pair_pitch $back_pitch $pair_pitch] {
  lappend north_x [expr {[lindex $north_x end] + $step}]
}

# Stacks
# Tiles 0 and 1 stand over each other at the west core edge and tiles 2 and 3 at the east one, under the
# outer tiles of the north row. Both stacks turn their pins inwards to a spine.
# The stacks stand on the core's south edge. Release 1.x raised them and everything above by a south
# strip of 6.48 um, which its buffers filled. The derivative's logic region is sized to release 1.4's cells, and
# the stream port registers keep the rows that are left under the memories.
set stack_bottom [snap_up $core_margin $m4_pitch]
set stack_pitch [snap_up [expr {$tile_height + $west_pin_gap}] $m4_pitch]
set stack_top [expr {$stack_bottom + $stack_pitch + $tile_height}]
set north_y [snap_up [expr {$stack_top + $block_gap}] $m4_pitch]

# Outline
set core_width [snap_up [expr {[lindex $north_x 3] + $tile_width - $core_margin}] $site_width]
set core_height [snap_up [expr {$north_y + $tile_height - $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site asap7sc7p5t \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um (%.3f:1), tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]

# Tiles
set tile_slots [list \
  [list [lindex $north_x 0] $stack_bottom MY] \
  [list [lindex $north_x 0] [expr {$stack_bottom + $stack_pitch}] MY] \
  [list [lindex $north_x 3] $stack_bottom R0] \
  [list [lindex $north_x 3] [expr {$stack_bottom + $stack_pitch}] R0] \
  [list [lindex $north_x 0] $north_y MY] \
  [list [lindex $north_x 1] $north_y R0] \
  [list [lindex $north_x 2] $north_y MY] \
  [list [lindex $north_x 3] $north_y R0]]
foreach tile $tiles slot $tile_slots {
  place_block $tile {*}$slot
}

# Line store and weight store
# They stand between the stacks, with a spine on each side. Line macro 0 turns its pins west to the
# west stack, line macros 1 and 2 and line macros 3 and 4 face each other in pairs, and the weight
# store turns its pins east to the east stack. So no tile stands between a spine and the memories, and
# nets from one spine to the other pass over the memories on M5 to M7.
# The line macros' tops sit a passage under the north row, which leaves a strip for the stream port
# registers below them. The weight store stands across the channel in the east stack, so that it faces
# both tiles there.
set store_macros [concat $line_macros $weight_macros]
set offsets {0.0}
for {set index 1} {$index < [llength $store_macros]} {incr index} {
  set gap [expr {$index % 2 ? $block_gap : $pair_channel}]
  set previous [lindex $store_macros [expr {$index - 1}]]
  lappend offsets [snap_up [expr {[lindex $offsets end] + [master_width $previous] + $gap}] $site_width]
}
set store_width [expr {[lindex $offsets end] + [master_width [lindex $store_macros end]]}]
set spine_west [expr {[lindex $north_x 0] + $tile_width}]
set spine_east [lindex $north_x 3]
set store_west [snap_down [expr {$spine_west + ($spine_east - $spine_west - $store_width) / 2}] $site_width]
set line_bottom [snap_down [expr {$north_y - $passage_height - [master_height [lindex $line_macros 0]]}] $m4_pitch]
set index 0
foreach macro $store_macros offset $offsets {
  if {$macro in $weight_macros} {
    set y [snap_down [expr {$stack_bottom + $stack_pitch - [master_height $macro] / 2}] $m4_pitch]
  } else {
    set y $line_bottom
  }
  place_block $macro [expr {$store_west + $offset}] $y [expr {$index % 2 ? "MY" : "R0"}]
  incr index
}

# Passage over the memories
# Cut the rows between the memories and the north row, so that no cell goes there and nets between
# the two spines and the tops of the pair channels may cross on M2 and M4 as well as on M6. As rows of
# logic region, this strip drew buffers and registers and overflowed.
set passage_west [expr {round($store_west * $dbu)}]
set passage_east [expr {round(($store_west + $store_width) * $dbu)}]
set passage_bottom [expr {round(($line_bottom + [master_height [lindex $line_macros 0]]) * $dbu)}]
set passage_top [expr {round($north_y * $dbu)}]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $passage_bottom || [$box yMin] >= $passage_top || [$box xMax] <= $passage_west \
      || [$box xMin] >= $passage_east} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set name [$row getName]
  set pieces [list [list [$box xMin] [expr {$passage_west - ($passage_west - [$box xMin]) % $pitch}]] \
    [list [expr {$passage_east + ($pitch - ($passage_east - [$box xMin]) % $pitch) % $pitch}] [$box xMax]]]
  odb::dbRow_destroy $row
  foreach piece $pieces suffix {west east} {
    lassign $piece low high
    set sites [expr {($high - $low) / $pitch}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$suffix $site $low $origin_y $orient HORIZONTAL $sites $pitch
    }
  }
  incr cut_rows
}
puts "Floorplan: $cut_rows rows cut over the memories"

puts [format "Floorplan: spines %.3f and %.3f um wide, strip %.3f um under the line store" \
  [expr {$store_west - $spine_west}] [expr {$spine_east - $store_west - $store_width}] \
  [expr {$line_bottom - $core_margin}]]

# Channels between tiles
# Give each tile a row halo that fills the channel on every side that faces another tile, so that no
# cells go there. Cells in these channels would draw east to west wires over the tiles, where the
# top has only M7. Other sides keep the usual halo.
set macro_row_halo 1.08
set widest_gap [expr {$tile_channel + 0.5}]
foreach tile $tiles {
  set box [$tile getBBox]
  set halo [dict create left $macro_row_halo bottom $macro_row_halo right $macro_row_halo top $macro_row_halo]
  foreach other $tiles {
    if {$other eq $tile} {
      continue
    }
    set near [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin]) > 0}]
    set overlap_y [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin]) > 0}]
    set gaps [dict create \
      left [expr {([$box xMin] - [$near xMax]) / double($dbu)}] \
      right [expr {([$near xMin] - [$box xMax]) / double($dbu)}] \
      bottom [expr {([$box yMin] - [$near yMax]) / double($dbu)}] \
      top [expr {([$near yMin] - [$box yMax]) / double($dbu)}]]
    foreach side {left right} {
      set gap [dict get $gaps $side]
      if {$overlap_y && $gap > 0 && $gap <= $widest_gap} {
        dict set halo $side [expr {max([dict get $halo $side], $gap)}]
      }
    }
    foreach side {bottom top} {
      set gap [dict get $gaps $side]
      if {$overlap_x && $gap > 0 && $gap <= $widest_gap} {
        dict set halo $side [expr {max([dict get $halo $side], $gap)}]
      }
    }
  }
  # Give both sides of an axis the wider halo. The database keeps a halo in the block's own frame, so a
  # mirrored tile swaps its sides, and it sorts each axis, so the narrow side would always come first.
  # The wider side stands in a channel, and the other then falls on a tile or outside the core.
  set across [expr {round(max([dict get $halo left], [dict get $halo right]) * $dbu)}]
  set along [expr {round(max([dict get $halo bottom], [dict get $halo top]) * $dbu)}]
  odb::dbBox_create $tile $across $along $across $along
}

# Channel mouths
# Keep cells out of the logic region in front of each open end of a channel between two tiles, where
# the channel's nets turn into the spine and the strips. Cells there would take the tracks of the turn,
# and the global route overflowed there. The blockages are soft, so that repair buffers may still go in.
set mouth_depth 4.0
set mouths 0
set core [$block getCoreArea]
foreach tile $tiles {
  set box [$tile getBBox]
  foreach other $tiles {
    set near [$other getBBox]
    if {[$other getName] <= [$tile getName]} {
      continue
    }
    set low_x [expr {max([$box xMin], [$near xMin])}]
    set high_x [expr {min([$box xMax], [$near xMax])}]
    set low_y [expr {max([$box yMin], [$near yMin])}]
    set high_y [expr {min([$box yMax], [$near yMax])}]
    set depth [expr {round($mouth_depth * $dbu)}]
    set ends {}
    if {$high_x > $low_x && $low_y - $high_y > 0 && $low_y - $high_y <= $widest_gap * $dbu} {
      # Channel between rows, open to the west and the east
      lappend ends [list [expr {$low_x - $depth}] $high_y $low_x $low_y]
      lappend ends [list $high_x $high_y [expr {$high_x + $depth}] $low_y]
    } elseif {$high_y > $low_y && $low_x - $high_x > 0 && $low_x - $high_x <= $widest_gap * $dbu} {
      # Channel between columns, open to the south and the north
      lappend ends [list $high_x [expr {$low_y - $depth}] $low_x $low_y]
      lappend ends [list $high_x $high_y $low_x [expr {$high_y + $depth}]]
    }
    foreach end $ends {
      lassign $end x0 y0 x1 y1
      set x0 [expr {max($x0, [$core xMin])}]
      set y0 [expr {max($y0, [$core yMin])}]
      set x1 [expr {min($x1, [$core xMax])}]
      set y1 [expr {min($y1, [$core yMax])}]
      if {$x1 <= $x0 || $y1 <= $y0} {
        continue
      }
      set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
      $blockage setSoft
      incr mouths
    }
  }
}
puts "Floorplan: $mouths soft blockages at channel mouths"
