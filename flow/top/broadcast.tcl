# Broadcast copies at the channel mouths

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the tile pairs that face one channel with their pins
# A net of the broadcast drives one pin of each tile of a pair, at the same height on both sides of the
# channel between them.
set widest_channel [expr {10.5 * $dbu}]
set pair_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set tile_pins {}
  set driver NULL
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend tile_pins $pin
    }
  }
  if {[llength $tile_pins] != 2 || $driver eq "NULL" || [[$driver getMaster] getType] eq "BLOCK"} {
    continue
  }
  lassign [[lindex $tile_pins 0] getAvgXY] found x0 y0
  lassign [[lindex $tile_pins 1] getAvgXY] found x1 y1
  if {abs($y1 - $y0) > $dbu || abs($x1 - $x0) > $widest_channel || abs($x1 - $x0) < $dbu} {
    continue
  }
  set pair [lsort [lmap pin $tile_pins {[$pin getInst] getName}]]
  dict lappend pair_nets $pair [list $net $driver [expr {($x0 + $x1) / 2}]]
}

# Keep each copy under the mouth of its channel
# The copy's registers and the cells that drive the tile pins stay in a region right below the mouth,
# so that every bit enters the channel as one net for both tiles. The nets to the tile pins are kept
# from buffering, which would give each tile a net of its own and double the tracks that the channel
# must carry. Their drivers are sized for the length of the channel instead.
set region_width [expr {round(24.0 * $dbu)}]
set region_height [expr {round(9.6 * $dbu)}]
set stronger {INV INVx3_ASAP7_75t_R BUF BUFx4_ASAP7_75t_R}

# List the blocks with their halos, and the blockages
set block_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend block_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

dict for {pair entries} $pair_nets {
  set mouth_x [expr {round([::tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / double([llength $entries]))}]
  set mouth_y [lindex [lsort -integer [lmap name $pair {[[$block findInst $name] getBBox] yMin}]] 0]

  # Lower the region's top below every halo that covers the mouth
  set west [expr {$mouth_x - $region_width / 2}]
  set east [expr {$west + $region_width}]
  set top $mouth_y
  foreach box [lsort -integer -decreasing -index 1 $block_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $mouth_x && $x1 >= $mouth_x && $y0 < $top && $y1 > $top - $region_height} {
      set top $y0
    }
  }
  set bottom [expr {$top - $region_height}]

  # Move the region off the blocks beside it
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom && $x0 < $east && $x1 > $west} {
      if {$x0 > $mouth_x} {
        set east $x0
        set west [expr {$east - $region_width}]
      } else {
        set west $x1
        set east [expr {$west + $region_width}]
      }
    }
  }
  set name "broadcast_[join $pair _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top

  # Take each bit's driver and copy register into the region
  set kept 0
  foreach entry $entries {
    lassign $entry net driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)x} $master found kind]} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [dict get $stronger $kind]]
    $net setDoNotTouch 1
    $region addInst $driver
    set source [[$driver findITerm A] getNet]
    foreach pin [$source getITerms] {
      if {[$pin isOutputSignal] && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
        $region addInst [$pin getInst]
      }
    }
    incr kept
  }
  puts [format "broadcast: %d nets of %s kept whole from a region at %.2f %.2f %.2f %.2f" $kept [join $pair " and "] \
    [expr {$west / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$east / double($dbu)}] [expr {$top / double($dbu)}]]
}
