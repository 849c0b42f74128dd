# Floorplan

set design_input $::env(BUILD)/synth.v
source flow/load.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Hold the cells that a fix in the metal layers alone relies on
if {[info exists held_cells]} {
  set held 0
  foreach inst [$block getInsts] {
    foreach pattern $held_cells {
      if {[string match $pattern [$inst getName]]} {
        $inst setDoNotTouch 1
        incr held
      }
    }
  }
  puts "floorplan: $held cells held from repair"
  if {$held == 0} {
    error "floorplan: no cell matches held_cells"
  }
}

# A level with blocks brings its own outline and block placement
if {[info exists floorplan_script]} {
  source $floorplan_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
  # Count the area with each flop as its scan twin
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_twin [regsub {^DFFHQN} [$master getName] SDFH]
    if {$scan_twin ne [$master getName]} {
      set master [[ord::get_db] findMaster $scan_twin]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # Size the core from that area, its growth and the aspect ratio
  set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
  set site_width [expr {[$site_object getWidth] / double($dbu)}]
  set row_height [expr {[$site_object getHeight] / double($dbu)}]
  set core_area [expr {$cell_area * $placement_growth / $core_utilization}]
  set rows [expr {round(sqrt($core_area / $core_aspect) / $row_height)}]
  set height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $height / $site_width))}]
  set width [expr {$sites * $site_width}]
  puts [format "floorplan: cell area %.1f um2 with scan flops, core %.3f x %.3f um, %d rows" $cell_area $width $height $rows]

  # Outline
  set die_width [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Pins
  # Spread the ports evenly along one edge, in the order of the groups and LSB first within a bus.
  set ports {}
  foreach group $pin_groups {
    set members {}
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ports && [$bterm getName] ni $members} {
          lappend members [$bterm getName]
        }
      }
    }
    lappend ports {*}[lsort -dictionary $members]
  }
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $ports} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "floorplan: ports in no pin group: $unplaced"
  }
  set layer [$tech findLayer $pin_layer]
  set tracks [$block findTrackGrid $layer]
  if {$pin_side in {west east}} {
    set edge_length $die_height
    set track_list [$tracks getGridY]
    set pin_size {0.096 0.024}
  } else {
    set edge_length $die_width
    set track_list [$tracks getGridX]
    set pin_size {0.024 0.096}
  }
  set step [expr {($edge_length - 4 * $core_margin) / [llength $ports]}]
  set track_index 0
  set index 0
  foreach port $ports {
    set along [expr {round((2 * $core_margin + ($index + 0.5) * $step) * $dbu)}]
    while {[lindex $track_list $track_index] < $along} {
      incr track_index
    }
    set along [expr {[lindex $track_list $track_index] / double($dbu)}]
    switch $pin_side {
      west { set location [list 0.048 $along] }
      east { set location [list [expr {$die_width - 0.048}] $along] }
      south { set location [list $along 0.048] }
      north { set location [list $along [expr {$die_height - 0.048}]] }
    }
    place_pin -pin_name $port -layer $pin_layer -location $location -pin_size $pin_size -force_to_die_boundary
    incr index
  }
  puts "floorplan: [llength $ports] pins on the $pin_side edge, one every [format %.3f $step] um"
}

write_db $::env(BUILD)/floorplan.odb
