# Floorplan and scan check

lassign $argv def_file settings_file
set extra_lefs [lrange $argv 2 end]
set script_dir [file dirname [info script]]
source [file join $script_dir layout.tcl]

# Targets from the specification
# A placed design may drift from its floorplan target by the tolerance, as repair adds buffers.
set targets {
  rms_tile {utilization 54.0 chains 8}
  rms_top {utilization 52.0 chains 9}
}
set tolerance 3.0
set widest_channel 10.0
set macro_keepout 1.08
set ring_chain 8
set pin_order_file [file join $script_dir .. flow pin_order.txt]
set synchronizer_first_stage *first_stage*

# Load
if {$settings_file eq ""} {
  error "usage: check_floorplan.tcl DEF SETTINGS \[LEF ...\]"
}
set block [load_def $def_file $extra_lefs]
set design [$block getName]
if {![dict exists $targets $design]} {
  error "no floorplan targets for design $design"
}
set check_name floorplan_[string map {rms_ ""} $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# Show up to five entries of a list
proc few {entries} {
  if {![llength $entries]} {
    return none
  }
  return [join [lrange $entries 0 4] ", "]
}

# Print one result and count a failure
proc item {name verdict detail} {
  global check_name failures
  puts "$check_name: $name $verdict $detail"
  if {$verdict ne "PASS"} {
    incr failures
  }
}

# Read the flow's settings apart from this session
set settings [interp create]
$settings eval [list source $settings_file]
proc setting {name} {
  global settings settings_file
  if {![$settings eval [list info exists $name]]} {
    error "$settings_file sets no $name"
  }
  return [$settings eval [list set $name]]
}

# Read the top routing layer from the sign-off limits
set limits_file [file join $script_dir .. signoff $design.limits.toml]
set top_layer ""
set stream [open $limits_file]
set section ""
while {[gets $stream line] >= 0} {
  regexp {^\s*\[([^\]]+)\]} $line -> section
  if {$section eq "routing"} {
    regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
  }
}
close $stream
if {$top_layer eq ""} {
  error "$limits_file gives no routing top_layer"
}

# Sort the instances
set tiles {}
set memories {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master]} {
    if {[is_memory $master]} {
      lappend memories $inst
    } else {
      lappend tiles $inst
    }
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops $inst
  }
}
puts "$check_name: [llength $flops] flops, [llength $tiles] tiles, [llength $memories] memories"

# Utilization
set target [dict get $targets $design utilization]
set result [level_utilization $block $macro_keepout $widest_channel]
set percent [dict get $result percent]
item utilization [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}] \
  [format "%.1f%% against %.0f%% +-%.0f" $percent $target $tolerance]
if {[$settings eval {info exists core_utilization}]} {
  set planned [expr {100.0 * [setting core_utilization]}]
  item utilization_setting [expr {abs($planned - $target) < 0.05 ? "PASS" : "FAIL"}] \
    [format "core_utilization %.1f%% against %.0f%%" $planned $target]
}

# Keep-outs
# Every memory and tile must be clear of standard cells by the keep-out, and the channels between
# facing tiles must hold none.
set keep_boxes {}
foreach inst [concat $memories $tiles] {
  lappend keep_boxes [list [plain_name $inst] [kept_box $inst [expr {round($macro_keepout * $dbu)}]]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    foreach side {xMin yMin xMax yMax} {
      if {[$halo $side] < round($macro_keepout * $dbu)} {
        item keepout FAIL "[plain_name $inst] halo [$halo $side] dbu on $side, under [format %.2f $macro_keepout] um"
      }
    }
  }
}
foreach channel [tile_channels $tiles [expr {round(($widest_channel + 0.5) * $dbu)}]] {
  lappend keep_boxes [list channel $channel]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $keep_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        puts "$check_name: [plain_name $inst] lies in the keep-out of [lindex $entry 0]"
      }
      incr intruders
      break
    }
  }
}
set crossing_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach entry $keep_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$crossing_rows < 5} {
        puts "$check_name: row [$row getName] runs into the keep-out of [lindex $entry 0]"
      }
      incr crossing_rows
      break
    }
  }
}
if {[llength $keep_boxes]} {
  item keepout [expr {$intruders == 0 && $crossing_rows == 0 ? "PASS" : "FAIL"}] \
    "[llength $keep_boxes] keep-outs, $crossing_rows rows and $intruders cells inside"
} else {
  item keepout PASS "no blocks"
}

# Pins
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set sides {}
  foreach box [pin_box $bterm] {
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
  }
  return [lsort -unique $sides]
}
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins $bterm
  }
}
set pin_layers {}
foreach bterm $signal_pins {
  foreach box [pin_box $bterm] {
    dict set pin_layers [[$box getTechLayer] getName] 1
  }
}
set misplaced {}
if {$design eq "rms_tile"} {
  set side [setting pin_side]
  foreach bterm $signal_pins {
    if {[pin_side $bterm] ne $side} {
      lappend misplaced "[$bterm getName] ([pin_side $bterm])"
    }
  }
  item pin_sides [expr {[llength $misplaced] == 0 ? "PASS" : "FAIL"}] \
    "[llength $signal_pins] pins on the $side edge, elsewhere: [few $misplaced]"
} else {
  # Read the south edge order
  set south_pins {}
  set stream [open $pin_order_file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend south_pins $line
    }
  }
  close $stream
  if {![llength $south_pins]} {
    error "$pin_order_file lists no pin"
  }

  # Hold the south pins to the order, west to east
  set last_x -inf
  set out_of_order {}
  foreach name $south_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misplaced "$name (missing)"
      continue
    }
    if {[pin_side $bterm] ne "south"} {
      lappend misplaced "$name ([pin_side $bterm])"
      continue
    }
    set box [lindex [pin_box $bterm] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$x <= $last_x} {
      lappend out_of_order $name
    }
    set last_x $x
  }
  item pin_order [expr {[llength $out_of_order] == 0 ? "PASS" : "FAIL"}] \
    "[llength $south_pins] south pins in the order of [file tail $pin_order_file],\
    out of order: [few $out_of_order]"

  # Hold the other pins to the west edge
  set west 0
  foreach bterm $signal_pins {
    if {[$bterm getName] in $south_pins} {
      continue
    }
    incr west
    if {[pin_side $bterm] ne "west"} {
      lappend misplaced "[$bterm getName] ([pin_side $bterm])"
    }
  }
  item pin_sides [expr {[llength $misplaced] == 0 ? "PASS" : "FAIL"}] \
    "[llength $south_pins] pins due south and $west west, elsewhere: [few $misplaced]"
}

# Block orientation
# Each block turns its pins to a channel, and the nearest block across that channel turns its pins back.
proc block_pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}
proc facing_block {inst side blocks} {
  set box [$inst getBBox]
  set nearest NULL
  set best inf
  foreach other $blocks {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$near xMax]) > max([$box xMin], [$near xMin])}]
    set overlap_y [expr {min([$box yMax], [$near yMax]) > max([$box yMin], [$near yMin])}]
    switch $side {
      east { set gap [expr {$overlap_y ? [$near xMin] - [$box xMax] : -1}] }
      west { set gap [expr {$overlap_y ? [$box xMin] - [$near xMax] : -1}] }
      north { set gap [expr {$overlap_x ? [$near yMin] - [$box yMax] : -1}] }
      south { set gap [expr {$overlap_x ? [$box yMin] - [$near yMax] : -1}] }
    }
    if {$gap >= 0 && $gap < $best} {
      set best $gap
      set nearest $other
    }
  }
  return $nearest
}
set opposite {east west west east north south south north}
set blocks [concat $memories $tiles]
if {[llength $blocks]} {
  set turned_away {}
  foreach inst $blocks {
    set side [block_pin_side $inst]
    set other [facing_block $inst $side $blocks]
    if {$other eq "NULL"} {
      lappend turned_away "[plain_name $inst] (pins $side, no block across)"
      continue
    }
    set other_side [block_pin_side $other]
    puts "$check_name: [plain_name $inst] [$inst getOrient] pins $side, across [plain_name $other] pins $other_side"
    if {$other_side ne [dict get $opposite $side]} {
      lappend turned_away "[plain_name $inst] (pins $side, [plain_name $other] pins $other_side)"
    }
  }
  item orientation [expr {[llength $turned_away] == 0 ? "PASS" : "FAIL"}] \
    "[llength $blocks] blocks, not facing their partner: [few $turned_away]"
}

# Scan chains
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Find the scan inputs, tile scan ports and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inversions
    set pending [lrange $pending 0 end-1]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_block [$inst getMaster]] && [string match scan_in* $pin]} {
        lappend found [list tile $iterm $inversions]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set step [string match INV* [[$inst getMaster] getName]]
            lappend pending [list [$output getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Find the port that clocks a flop, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && ([is_buffer $driver] || [[$iterm getMTerm] getName] eq "CLK")} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

set chain_count [dict get $targets $design chains]
if {[setting scan_chains] != $chain_count} {
  item chain_setting FAIL "scan_chains [setting scan_chains] against $chain_count"
}
set on_chain [dict create]
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_port [$block findBTerm $in_name]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend broken "$in_name missing"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set tiles_passed 0
  set last NULL
  set domains {}
  set ended ""
  while {$ended eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended "[llength $loads] scan loads after [expr {$last eq "NULL" ? $in_name : [plain_name $last]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      port {
        set ended [expr {$object eq $out_name ? "done" : "ends at $object"}]
      }
      tile {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {$pin ne $in_name} {
          set ended "enters [plain_name $inst] at $pin"
          break
        }
        set net [[$inst findITerm $out_name] getNet]
        if {$net eq "NULL"} {
          set ended "[plain_name $inst]/$out_name unconnected"
        }
        incr tiles_passed
        set last NULL
      }
      flop {
        if {[dict exists $on_chain [$object getName]]} {
          set ended "loops at [plain_name $object]"
          break
        }
        if {![string match SDF* [[$object getMaster] getName]]} {
          set ended "passes [plain_name $object], no scan flop"
          break
        }
        dict set on_chain [$object getName] $chain
        dict set domains [clock_root $object] 1
        set last $object
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set ended "[plain_name $object] output unconnected"
        }
      }
    }
  }
  set summary "chain $chain: $length flops, $tiles_passed tiles, clocks [lsort [dict keys $domains]]"
  if {$ended ne "done"} {
    lappend broken "chain $chain $ended"
  } elseif {$last ne "NULL" && [string match $synchronizer_first_stage [plain_name $last]]} {
    lappend broken "chain $chain ends on synchronizer stage [plain_name $last]"
  } elseif {[llength $tiles] && $chain != $ring_chain && $tiles_passed != [llength $tiles]} {
    lappend broken "chain $chain passes $tiles_passed of [llength $tiles] tiles"
  } elseif {[llength $tiles] && $chain == $ring_chain && $tiles_passed != 0} {
    lappend broken "chain $chain passes $tiles_passed tiles"
  } elseif {[dict size $domains] > 1} {
    lappend broken "chain $chain mixes clocks [dict keys $domains]"
  } elseif {[llength $tiles] && $chain == $ring_chain && [dict keys $domains] ne "ring_clk"} {
    lappend broken "chain $chain is clocked by [dict keys $domains], not ring_clk"
  }
  puts "$check_name: $summary"
}
set off_chain {}
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [plain_name $inst]
  }
}
item chains [expr {[llength $broken] == 0 ? "PASS" : "FAIL"}] "$chain_count chains, faults: [few $broken]"
item chain_cover [expr {[llength $off_chain] == 0 ? "PASS" : "FAIL"}] \
  "[dict size $on_chain] of [llength $flops] flops on chains, off: [few $off_chain]"

# Routing layers
# Layer names end in their level, M1 to M9.
proc layer_level {name} {
  if {![regexp {^M(\d+)$} $name -> level]} {
    error "unknown layer $name"
  }
  return $level
}
set limit_level [layer_level $top_layer]
set high {}
if {[setting top_routing_layer] ne $top_layer} {
  lappend high "top_routing_layer [setting top_routing_layer]"
}
foreach name {signal_layers clock_layers} {
  set upper [lindex [split [setting $name] -] end]
  if {[layer_level $upper] > $limit_level} {
    lappend high "$name [setting $name]"
  }
}
foreach layer [dict keys $pin_layers] {
  if {[layer_level $layer] > $limit_level} {
    lappend high "pins on $layer"
  }
}

# Scan the DEF's signal wiring for layers above the limit
set stream [open $def_file]
set in_nets 0
set wired 0
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^\s*END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
      incr wired
      if {[layer_level $layer] > $limit_level && "wires on $layer" ni $high} {
        lappend high "wires on $layer"
      }
    }
  }
}
close $stream
item routing_layers [expr {[llength $high] == 0 ? "PASS" : "FAIL"}] \
  "top layer $top_layer, $wired signal wire segments read, above it: [few $high]"

# Judge
interp delete $settings
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts "CHECK $check_name $verdict $failures 0"
exit [expr {$failures == 0 ? 0 : 1}]
