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
# Channels between tiles stay under the 10 um limit. The south strip holds the stream port registers and
# carries nets from the line store side to the spine under the west stack. The channel of each macro
# pair holds the hold buffers and the line store control of that pair.
set tile_channel 9.99
set south_strip 10.8
set pair_channel 9.99

# Keep the rails on the core's edge rows inside the die
set core_margin 1.08

# Keep blocks that stand back to back apart by the spacing that wide M4 needs, since their obstructions
# cover them whole
set block_gap 0.072

# Outline
# Four tiles across the north row. Below it, from west to east, the line store, a stack of two tiles,
# the spine and another stack of two tiles. Tile origins sit on M4 tracks, so the tile pins do too.
set tile_pitch_x [snap_down [expr {$tile_width + $tile_channel}] $site_width]
set tile_pitch_y [snap_down [expr {$tile_height + $tile_channel}] $m4_pitch]
set store_bottom [snap_up [expr {$core_margin + $south_strip}] $m4_pitch]
set north_row [expr {$store_bottom + 2 * $tile_pitch_y}]
set core_width [snap_up [expr {3 * $tile_pitch_x + $tile_width}] $site_width]
set core_height [snap_up [expr {$north_row + $tile_height - $core_margin}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site asap7sc7p5t \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, tile pitch %.3f x %.3f um" \
  $die_width $die_height $tile_pitch_x $tile_pitch_y]

# Line store and weight store
# Three facing pairs from the west core edge: line macros 0 and 1, 2 and 3, then line macro 4 with the
# weight store. The west macro of each pair is mirrored, so both turn their pins to the channel between
# them. Backs of neighbouring pairs stand a block gap apart, and the first macro is flush with the core
# edge, so that no short row is left beside a macro. Macro bottoms sit on M4 tracks.
set store_macros [concat $line_macros $weight_macros]
set x $core_margin
foreach {west east} $store_macros {
  place_block $west $x $store_bottom MY
  set x [snap_up [expr {$x + [master_width $west] + $pair_channel}] $site_width]
  place_block $east $x $store_bottom R0
  set x [snap_up [expr {$x + [master_width $east] + $block_gap}] $site_width]
}
set store_east $x

# Tiles
# The west stack stands a block gap from the back of the weight store and the east stack against the
# east core edge, with the spine between them. Both stacks turn their pins to the spine, the west one
# mirrored.
# In the north row, tiles 4 and 5 face the first channel and tiles 6 and 7 the third one, which opens
# onto the spine. Each pair of tiles shares one copy of the broadcast.
set columns [dict create \
  stack_west $store_east \
  stack_east [expr {$core_margin + 3 * $tile_pitch_x}] \
  north_0 $core_margin \
  north_1 [expr {$core_margin + $tile_pitch_x}] \
  north_2 [expr {$core_margin + 2 * $tile_pitch_x}] \
  north_3 [expr {$core_margin + 3 * $tile_pitch_x}]]
set tile_slots {
  {stack_west 0 MY}
  {stack_west 1 MY}
  {stack_east 0 R0}
  {stack_east 1 R0}
  {north_0 2 MY}
  {north_1 2 R0}
  {north_2 2 MY}
  {north_3 2 R0}
}
foreach tile $tiles slot $tile_slots {
  lassign $slot column row orient
  set x [dict get $columns $column]
  set y [expr {$store_bottom + $row * $tile_pitch_y}]
  place_block $tile $x $y $orient
}
set spine_west [expr {$store_east + $tile_width}]
set spine_east [dict get $columns stack_east]
puts [format "Floorplan: line store %.3f um wide, spine %.3f um wide" [expr {$store_east - $core_margin}] \
  [expr {$spine_east - $spine_west}]]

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
  odb::dbBox_create $tile {*}[lmap side {left bottom right top} {expr {round([dict get $halo $side] * $dbu)}}]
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
