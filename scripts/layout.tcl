# Layout helpers for the checks

# Read the kit, any extra LEF and one DEF
proc load_def {def_file extra_lefs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach lef [concat [list $platform/lef/asap7_tech_1x_201209.lef] \
      [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] $extra_lefs] {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  read_def $def_file
  return [ord::get_db_block]
}

# Standard cell or block, from the LEF class
proc is_block {master} {
  return [expr {[$master getType] in {BLOCK BLOCK_BLACKBOX BLOCK_SOFT} || [$master isBlock]}]
}

# Fill, tap, decap and end cap cells, from the LEF class and the kit names
proc is_physical {master} {
  set name [$master getName]
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} \
    || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]}]
}

# Area of an instance in um2
proc instance_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Name without the DEF escapes
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Area and count of the placed standard cells, fill, taps and decaps left out
proc standard_cells {block} {
  set area 0.0
  set count 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_block $master] || [is_physical $master]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set area [expr {$area + [instance_area $inst]}]
    incr count
  }
  if {$unplaced} {
    error "$unplaced standard cells are not placed"
  }
  if {$count == 0} {
    error "no placed standard cell"
  }
  return [list $area $count]
}

# Area of the union of rectangles {x0 y0 x1 y1} clipped to a box, in the rectangles' units
proc union_area {rects clip} {
  lassign $clip clip_x0 clip_y0 clip_x1 clip_y1
  set clipped {}
  set edges [list $clip_x0 $clip_x1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $clip_x0)}]
    set y0 [expr {max($y0, $clip_y0)}]
    set x1 [expr {min($x1, $clip_x1)}]
    set y1 [expr {min($y1, $clip_y1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -real -unique $edges]
  set area 0.0

  # Sweep strips between x edges and merge the y spans in each
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -inf
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Box of an instance grown by its halo, or by a default keep-out where it has none
proc kept_box {inst default_keepout} {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  return [list [expr {[$box xMin] - $default_keepout}] [expr {[$box yMin] - $default_keepout}] \
    [expr {[$box xMax] + $default_keepout}] [expr {[$box yMax] + $default_keepout}]]
}

# Channels between tiles that face each other within a gap
proc tile_channels {tiles widest} {
  set channels {}
  foreach tile $tiles {
    set box [$tile getBBox]
    foreach other $tiles {
      if {$other eq $tile} {
        continue
      }
      set near [$other getBBox]
      set y0 [expr {max([$box yMin], [$near yMin])}]
      set y1 [expr {min([$box yMax], [$near yMax])}]
      set gap [expr {[$near xMin] - [$box xMax]}]
      if {$y1 > $y0 && $gap > 0 && $gap <= $widest} {
        lappend channels [list [$box xMax] $y0 [$near xMin] $y1]
      }
      set x0 [expr {max([$box xMin], [$near xMin])}]
      set x1 [expr {min([$box xMax], [$near xMax])}]
      set gap [expr {[$near yMin] - [$box yMax]}]
      if {$x1 > $x0 && $gap > 0 && $gap <= $widest} {
        lappend channels [list $x0 [$box yMax] $x1 [$near yMin]]
      }
    }
  }
  return $channels
}

# Kit memories among the blocks, the rest are hardened partitions
proc is_memory {master} {
  return [string match fakeram* [$master getName]]
}

# Core box: the rows and the blocks together, since the rows are cut around blocks
proc core_box {block} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set boxes {}
  foreach row [$block getRows] {
    lappend boxes [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {[is_block [$inst getMaster]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    error "the design has no rows"
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Utilization of a level: its own cells over the core, or over the logic region where it holds blocks
# The region leaves out the tiles with their halos, the memories grown by their halos (or by the
# keep-out where they have none) and the channels between facing tiles.
proc level_utilization {block macro_keepout widest_channel} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set clip [core_box $block]
  lassign $clip x0 y0 x1 y1
  set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  set tiles {}
  set memories {}
  foreach inst [$block getInsts] {
    if {[is_block [$inst getMaster]]} {
      if {[is_memory [$inst getMaster]]} {
        lappend memories $inst
      } else {
        lappend tiles $inst
      }
    }
  }
  set excluded {}
  foreach inst $tiles {
    lappend excluded [kept_box $inst 0]
  }
  foreach inst $memories {
    lappend excluded [kept_box $inst [expr {round($macro_keepout * $dbu)}]]
  }
  set channels [tile_channels $tiles [expr {round(($widest_channel + 0.5) * $dbu)}]]
  set excluded_area [expr {[union_area [concat $excluded $channels] $clip] / $dbu / $dbu}]
  set region_area [expr {$core_area - $excluded_area}]
  lassign [standard_cells $block] cell_area cells
  return [dict create percent [expr {100.0 * $cell_area / $region_area}] cells $cells cell_area $cell_area \
    core_area $core_area region_area $region_area tiles [llength $tiles] memories [llength $memories] \
    channels [llength $channels]]
}
