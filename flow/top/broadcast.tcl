# Broadcast copies and result capture beside the tiles

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the tile pairs that face one channel with their pins
# A net of the broadcast drives one pin of each tile of a pair, at the same height on both sides of the
# channel between them.
set widest_channel [expr {10.5 * $dbu}]
set pair_nets {}
set stack_nets {}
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
  set pair [lsort [lmap pin $tile_pins {[$pin getInst] getName}]]
  if {abs($x1 - $x0) <= $dbu && abs($y1 - $y0) > $dbu} {
    # Tiles stacked on each other with their pins on one line
    dict lappend stack_nets $pair [list $net $driver $x0 [expr {($y0 + $y1) / 2}]]
    continue
  }
  if {abs($y1 - $y0) > $dbu || abs($x1 - $x0) > $widest_channel || abs($x1 - $x0) < $dbu} {
    continue
  }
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
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set keepout [expr {round(1.08 * $dbu)}]
    lappend block_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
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
  foreach box [lsort -integer -decreasing -index 1 [concat $block_boxes $blockage_boxes]] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $mouth_x && $x1 >= $mouth_x && $y0 < $top && $y1 > $top - $region_height} {
      set top $y0
    }
  }
  set bottom [expr {$top - $region_height}]

  # Fit the region between the blocks beside it, centred on the mouth where there is room. The soft
  # blockages at the channel ends may overlap it.
  set free_west -inf
  set free_east inf
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom} {
      if {$x1 <= $mouth_x} {
        set free_west [expr {max($free_west, $x1)}]
      } elseif {$x0 >= $mouth_x} {
        set free_east [expr {min($free_east, $x0)}]
      }
    }
  }
  set west [expr {max($free_west, $mouth_x - $region_width / 2)}]
  set east [expr {min($free_east, $west + $region_width)}]
  set west [expr {max($free_west, $east - $region_width)}]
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

# Make a region in the spine beside a tile edge, from the edge's halo to the next block across
proc spine_region {name pin_x faces_east bottom top} {
  global block block_boxes region_width
  set free_west -inf
  set free_east inf
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $bottom} {
      if {$x0 + $x1 < 2 * $pin_x} {
        set free_west [expr {max($free_west, $x1)}]
      } else {
        set free_east [expr {min($free_east, $x0)}]
      }
    }
  }
  if {$faces_east} {
    set west $free_west
    set east [expr {min($free_east, $west + $region_width)}]
  } else {
    set east $free_east
    set west [expr {max($free_west, $east - $region_width)}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  return $region
}

proc microns {values} {
  return [join [lmap value $values {format %.2f [expr {$value / double([[ord::get_db_block] getDefUnits])}]}]]
}

# Keep each stacked pair's copy beside its pins
# The copy registers of a stack stay in a region in the spine, level with the middle of the pins that
# they drive. Left to the placer, the weight copy of the west stack went next to the weight store,
# across the memories from its tiles, and each bit's wire then took 600 ps of buffers. These nets may
# be buffered, since the spine has tracks enough for one net a tile.
set stack_height [expr {round(16.0 * $dbu)}]
dict for {pair entries} $stack_nets {
  set pin_x [lindex $entries 0 2]
  set middle [expr {round([::tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / double([llength $entries]))}]
  set tile_box [[$block findInst [lindex $pair 0]] getBBox]
  set faces_east [expr {$pin_x > ([$tile_box xMin] + [$tile_box xMax]) / 2}]
  set bottom [expr {$middle - $stack_height / 2}]
  set region [spine_region "broadcast_[join $pair _]" $pin_x $faces_east $bottom [expr {$bottom + $stack_height}]]

  # Take each bit's copy register into the region
  set kept 0
  foreach entry $entries {
    lassign $entry net driver
    set register $driver
    if {[regexp {^(INV|BUF)x} [[$driver getMaster] getName]]} {
      set register NULL
      foreach pin [[[$driver findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal] && [string match SDF* [[[$pin getInst] getMaster] getName]]} {
          set register [$pin getInst]
        }
      }
    }
    if {$register ne "NULL" && [string match SDF* [[$register getMaster] getName]]} {
      $region addInst $register
      incr kept
    }
  }
  set box [lindex [$region getBoundaries] 0]
  puts "broadcast: $kept copy registers of [join $pair " and "] kept beside their pins in a region at\
    [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}

# Find the registers that capture a tile's results, through up to two gates
proc capture_cells {tile} {
  set found {}
  set pending {}
  foreach iterm [$tile getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match quad_* [[$iterm getMTerm] getName]]} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net depth
    set pending [lrange $pending 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || $inst in $found} {
        continue
      }
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {$depth < 2} {
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# Capture each pair's results beside it
# The output collector takes the results of each pair of tiles into a register of its own, which stays
# next to the pair: beside the pins of a stack, or right below the copy region of a north pair, where
# the pair's results leave its channel. Left to the placer, all four capture registers went to the
# north ends of the memories, and the global route overflowed there.
set capture_height [expr {round(9.6 * $dbu)}]
foreach pair [concat [dict keys $stack_nets] [dict keys $pair_nets]] {
  set tiles [lmap name $pair {$block findInst $name}]
  set cells {}
  set pins {}
  foreach tile $tiles {
    foreach cell [capture_cells $tile] {
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    foreach iterm [$tile getITerms] {
      if {[$iterm isOutputSignal] && [string match quad_* [[$iterm getMTerm] getName]]} {
        lappend pins [$iterm getAvgXY]
      }
    }
  }
  if {![llength $cells]} {
    continue
  }
  if {[dict exists $stack_nets $pair]} {
    set pin_x [lindex $pins 0 1]
    set middle [expr {round([::tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / double([llength $pins]))}]
    set tile_box [[lindex $tiles 0] getBBox]
    set faces_east [expr {$pin_x > ([$tile_box xMin] + [$tile_box xMax]) / 2}]
    set bottom [expr {$middle - $capture_height / 2}]
    set region [spine_region "capture_[join $pair _]" $pin_x $faces_east $bottom [expr {$bottom + $capture_height}]]
  } else {
    set copy [lindex [[$block findRegion "broadcast_[join $pair _]"] getBoundaries] 0]
    set region [odb::dbRegion_create $block "capture_[join $pair _]"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$copy xMin] [expr {[$copy yMin] - $capture_height}] [$copy xMax] [$copy yMin]
  }
  foreach cell $cells {
    $region addInst $cell
  }
  set box [lindex [$region getBoundaries] 0]
  puts "broadcast: [llength $cells] capture cells of [join $pair " and "] kept in a region at\
    [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
}
