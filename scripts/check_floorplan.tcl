# Floorplan and scan check

# Arguments
# A word NAME=VALUE is an option, and the others are the DEF, the settings and any LEFs.
set positional {}
set used_given 0
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    lappend positional $word
  } elseif {$key eq "used_spares"} {
    set used_given 1
    set used_file $value
  } else {
    error "unknown option $key"
  }
}
lassign $positional def_file settings_file
set extra_lefs [lrange $positional 2 end]
if {$settings_file eq ""} {
  error "usage: check_floorplan.tcl DEF SETTINGS \[LEF ...\] \[used_spares=FILE\]"
}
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
set west_order_file [file join $script_dir .. flow pin_order_west.txt]
set synchronizer_first_stage *first_stage*

# Read the spares that an ECO used, one instance a line, its first word
set used_spares [dict create]
if {$used_given} {
  if {$used_file eq "" || [catch {open $used_file} stream]} {
    error "cannot read the used spare list '$used_file'"
  }
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set used_spares [lindex $line 0] 1
    }
  }
  close $stream
}

# Load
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
  set shown [join [lrange $entries 0 4] ", "]
  if {[llength $entries] > 5} {
    append shown " and [expr {[llength $entries] - 5}] more"
  }
  return $shown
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
if {$design eq "rms_tile"} {
  item utilization [expr {$percent >= $target - $tolerance && $percent <= $target ? "PASS" : "FAIL"}] \
    [format "%.1f%% against %.1f%% at most, %.0f%% at least" $percent $target [expr {$target - $tolerance}]]
} else {
  item utilization [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}] \
    [format "%.1f%% against %.0f%% +-%.0f" $percent $target $tolerance]
}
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
# Name the keep-out that a box enters, if any
proc keepout_of {box} {
  global keep_boxes
  foreach entry $keep_boxes {
    lassign [lindex $entry 1] x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return [lindex $entry 0]
    }
  }
  return ""
}

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master] || ![$inst isPlaced]} {
    continue
  }
  set keepout [keepout_of [$inst getBBox]]
  if {$keepout ne ""} {
    if {$intruders < 5} {
      puts "$check_name: [plain_name $inst] lies in the keep-out of $keepout"
    }
    incr intruders
  }
}
set crossing_rows 0
foreach row [$block getRows] {
  set keepout [keepout_of [$row getBBox]]
  if {$keepout ne ""} {
    if {$crossing_rows < 5} {
      puts "$check_name: row [$row getName] runs into the keep-out of $keepout"
    }
    incr crossing_rows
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
  # Read the south edge order and positions
  set south_pins {}
  set stream [open $pin_order_file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lassign $line name position
      if {![string is double -strict $position]} {
        error "$pin_order_file gives $name no position"
      }
      lappend south_pins $name
      dict set south_x $name $position
    }
  }
  close $stream
  if {![llength $south_pins]} {
    error "$pin_order_file lists no pin"
  }

  # Hold the south pins to the order, west to east, and to their positions
  set last_x -inf
  set out_of_order {}
  set moved {}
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
    set offset [expr {($x - [[$block getDieArea] xMin]) / double($dbu) - [dict get $south_x $name]}]
    if {abs($offset) > 0.0005} {
      lappend moved "$name ([format %+.3f $offset] um)"
    }
  }
  item pin_order [expr {[llength $out_of_order] == 0 ? "PASS" : "FAIL"}] \
    "[llength $south_pins] south pins in the order of [file tail $pin_order_file],\
    out of order: [few $out_of_order]"
  item pin_positions [expr {[llength $moved] == 0 ? "PASS" : "FAIL"}] \
    "[llength $south_pins] south pins at the positions of [file tail $pin_order_file], elsewhere: [few $moved]"

  # Hold the west pins to their order, south to north
  set west_order {}
  set stream [open $west_order_file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend west_order [lindex $line 0]
    }
  }
  close $stream
  set west_found {}
  foreach bterm $signal_pins {
    if {[pin_side $bterm] eq "west"} {
      set box [lindex [pin_box $bterm] 0]
      lappend west_found [list [expr {[$box yMin] + [$box yMax]}] [$bterm getName]]
    }
  }
  set west_found [lmap entry [lsort -integer -index 0 $west_found] {lindex $entry 1}]
  item west_order [expr {$west_found eq $west_order ? "PASS" : "FAIL"}] \
    "[llength $west_found] west pins, [llength $west_order] in [file tail $west_order_file],\
    [expr {$west_found eq $west_order ? "same order" : "order differs"}]"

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
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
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
            set step [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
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
  } elseif {$last ne "NULL" && [string match [setting spare_prefix]_* [plain_name $last]]} {
    lappend broken "chain $chain ends on spare flop [plain_name $last]"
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

# Spare cell settings
set spare_prefix [setting spare_prefix]
set spare_island [setting spare_island]
set spare_clock [setting spare_clock]
set spare_domain_flops [setting spare_domain_flops]
if {[catch {dict size $spare_domain_flops}]} {
  error "spare_domain_flops is not a list of clocks and counts"
}
set scan_enable [setting scan_enable]
foreach name {spare_pitch spare_row_piece spare_reach} {
  set $name [setting $name]
  if {![string is double -strict [set $name]] || [set $name] <= 0} {
    error "$name is [set $name], not a length in um"
  }
}
if {![regexp {^\w+$} $spare_prefix]} {
  error "spare_prefix '$spare_prefix' is not a plain name"
}
if {[catch {dict size $spare_island} kinds] || $kinds == 0} {
  error "spare_island is not a list of masters and counts"
}

# Name every cell of an island by kind and index
set island_cells [dict create]
dict for {master_name count} $spare_island {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "spare_island names $master_name, which no library holds"
  }
  if {![string is integer -strict $count] || $count < 1} {
    error "spare_island gives $master_name a count of $count"
  }
  set kind [lindex [split $master_name _] 0]
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $island_cells ${kind}_$index]} {
      error "spare_island holds two masters of kind $kind"
    }
    dict set island_cells ${kind}_$index $master_name
  }
}

# Sort the spare cells into islands
# An island is keyed by column and row as its names give them, so a name with leading zeros matches no square.
set islands [dict create]
set domain_spares [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}_* $name]} {
    continue
  }
  set rest [string range $name [string length ${spare_prefix}_] end]
  set domain ""
  foreach clock [dict keys $spare_domain_flops] {
    if {[string match ${clock}_* $rest]} {
      set domain $clock
    }
  }
  if {$domain ne ""} {
    dict lappend domain_spares $domain $inst
  } elseif {[regexp {^(\d+)_(\d+)_([^_]+_\d+)$} $rest -> column row cell]} {
    dict set islands ${column}_$row $cell $inst
  } else {
    lappend strays $name
  }
}

# Find the grid squares that hold a long enough row piece
# The DEF carries no core area, so the grid starts from the box of the rows and blocks. The rows never leave that box,
# so each square holds the same row pieces as in the flow.
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set pitch [expr {round($spare_pitch * $dbu)}]
set piece [expr {round($spare_row_piece * $dbu)}]
set grid_origin [expr {[catch {setting spare_grid_origin} origin] ? {0 0} : $origin}]
set grid_x0 [expr {$core_x0 + round([lindex $grid_origin 0] * $dbu)}]
set grid_y0 [expr {$core_y0 + round([lindex $grid_origin 1] * $dbu)}]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set squares [dict create]
for {set row 0} {$grid_y0 + $row * $pitch < $core_y1} {incr row} {
  for {set column 0} {$grid_x0 + $column * $pitch < $core_x1} {incr column} {
    set x0 [expr {$grid_x0 + $column * $pitch}]
    set y0 [expr {$grid_y0 + $row * $pitch}]
    set x1 [expr {min($x0 + $pitch, $core_x1)}]
    set y1 [expr {min($y0 + $pitch, $core_y1)}]
    foreach box $row_boxes {
      lassign $box left bottom right top
      if {$bottom >= $y0 && $top <= $y1 && min($right, $x1) - max($left, $x0) >= $piece} {
        dict set squares ${column}_$row [list $x0 $y0 $x1 $y1]
        break
      }
    }
  }
}
puts "$check_name: [dict size $islands] spare islands, [dict size $squares] grid squares of $spare_pitch um hold\
  a row piece of $spare_row_piece um"

# Islands against squares
set missing {}
set unexpected {}
foreach key [lsort -dictionary [dict keys $squares]] {
  if {![dict exists $islands $key]} {
    lappend missing ${spare_prefix}_$key
  }
}
foreach key [lsort -dictionary [dict keys $islands]] {
  if {![dict exists $squares $key]} {
    lappend unexpected ${spare_prefix}_$key
  }
}
item spare_count [expr {[llength $missing] == 0 && [llength $unexpected] == 0 ? "PASS" : "FAIL"}] \
  "[dict size $islands] islands on [dict size $squares] squares, missing: [few $missing], unexpected: [few $unexpected]"

# Island contents
set mix_faults {}
foreach name $strays {
  lappend mix_faults "$name (no island name)"
}
foreach key [lsort -dictionary [dict keys $islands]] {
  set cells [dict get $islands $key]
  dict for {cell master_name} $island_cells {
    if {![dict exists $cells $cell]} {
      lappend mix_faults "${spare_prefix}_${key}_$cell missing"
    } elseif {[[[dict get $cells $cell] getMaster] getName] ne $master_name} {
      lappend mix_faults "${spare_prefix}_${key}_$cell is [[[dict get $cells $cell] getMaster] getName]"
    }
  }
  foreach cell [dict keys $cells] {
    if {![dict exists $island_cells $cell]} {
      lappend mix_faults "${spare_prefix}_${key}_$cell extra"
    }
  }
}
item spare_mix [expr {[llength $mix_faults] == 0 ? "PASS" : "FAIL"}] \
  "[dict size $islands] islands held to [dict size $island_cells] cells of [dict size $spare_island] masters,\
  faults: [few $mix_faults]"

# Used spares
# A listed spare keeps every rule of its island but the ties and open outputs, and none of its inputs may float.
if {$used_given} {
  set spare_names [dict create]
  dict for {key cells} $islands {
    dict for {cell inst} $cells {
      dict set spare_names [$inst getName] $inst
    }
  }
  dict for {clock instances} $domain_spares {
    foreach inst $instances {
      dict set spare_names [$inst getName] $inst
    }
  }
  set used_faults {}
  set used_count 0
  foreach name [dict keys $used_spares] {
    if {![dict exists $spare_names $name]} {
      lappend used_faults [expr {[$block findInst $name] eq "NULL" ? "$name missing" : "$name no spare cell"}]
      continue
    }
    set inst [dict get $spare_names $name]
    puts "$check_name: used spare $name, [lindex [split [[$inst getMaster] getName] _] 0]"
    incr used_count
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend used_faults "$name/[[$iterm getMTerm] getName] open"
      }
    }
  }
  item spare_used [expr {[llength $used_faults] == 0 ? "PASS" : "FAIL"}] \
    "$used_count used spares of [dict size $used_spares] names in [file tail $used_file], faults: [few $used_faults]"
}

# Island places
# Each square is grown by 2.2 um. An island of 4.7 um on a row piece that begins 4 um from its square's edge reaches
# 0.7 um past the edge, and the legalizer moved spare cells by up to 1.45 um along the rows in the routed tile.
set spare_margin [expr {round(2.2 * $dbu)}]
set misplaced_spares {}
set farthest_out 0
dict for {key cells} $islands {
  lassign [split $key _] column row
  set x0 [expr {$grid_x0 + $column * $pitch - $spare_margin}]
  set y0 [expr {$grid_y0 + $row * $pitch - $spare_margin}]
  set x1 [expr {min($grid_x0 + ($column + 1) * $pitch, $core_x1) + $spare_margin}]
  set y1 [expr {min($grid_y0 + ($row + 1) * $pitch, $core_y1) + $spare_margin}]
  set out_cells 0
  set island_out 0
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    set outside [expr {max($x0 - [$box xMin], $y0 - [$box yMin], [$box xMax] - $x1, [$box yMax] - $y1)}]
    set farthest_out [expr {max($farthest_out, $outside + $spare_margin)}]
    if {![$inst isPlaced]} {
      lappend misplaced_spares "[$inst getName] not placed"
    } elseif {[keepout_of $box] ne ""} {
      lappend misplaced_spares "[$inst getName] in the keep-out of [keepout_of $box]"
    } elseif {$outside > 0} {
      incr out_cells
      set island_out [expr {max($island_out, $outside + $spare_margin)}]
    }
  }
  if {$out_cells} {
    lappend misplaced_spares [format "%s_%s %d cells up to %.2f um out" $spare_prefix $key $out_cells \
      [expr {double($island_out) / $dbu}]]
  }
}
item spare_place [expr {[llength $misplaced_spares] == 0 ? "PASS" : "FAIL"}] \
  [format "cells up to %.2f um outside their squares against %.1f um, faults: %s" \
  [expr {double(max($farthest_out, 0)) / $dbu}] [expr {double($spare_margin) / $dbu}] [few $misplaced_spares]]

# Find the port behind a net through buffers and inverters, with the inverter count
proc driving_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none $inversions]
}

# Ties, open outputs, flop clock, scan enable and chain
set tie_faults {}
dict for {key cells} $islands {
  set tie_nets {}
  dict for {cell inst} $cells {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend tie_nets [$iterm getNet]
        }
      }
    }
  }
  dict for {cell inst} $cells {
    set master [$inst getMaster]
    set used [dict exists $used_spares [$inst getName]]

    # Hold an unused tie to the inputs of its own island
    if {[string match TIELO* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {$used || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni [dict values $cells]} {
            incr outside
          }
        }
        if {$outside} {
          lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] drives $outside pins outside its island"
        }
      }
      continue
    }

    set flop [$master isSequential]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$flop && $pin in {CLK SE}} {
        set port [expr {$pin eq "CLK" ? $spare_clock : $scan_enable}]
        lassign [driving_port $net] found inversions
        if {$found ne $port || $inversions % 2} {
          lappend tie_faults "[$inst getName]/$pin from $found, $inversions inversions"
        }
      } elseif {$flop && $pin eq "SI"} {
        if {![dict exists $on_chain [$inst getName]]} {
          lappend tie_faults "[$inst getName] off the chains"
        }
      } elseif {$used} {
        continue
      } elseif {[$iterm isInputSignal] && $net ni $tie_nets} {
        lappend tie_faults "[$inst getName]/$pin [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
      } elseif {[$iterm isOutputSignal] && !$flop && $net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          incr loads [$other isInputSignal]
        }
        if {$loads} {
          lappend tie_faults "[$inst getName]/$pin drives $loads pins"
        }
      }
    }
  }
}
set used_note [expr {$used_given ? " apart from $used_count listed as used" : ""}]
item spare_ties [expr {[llength $tie_faults] == 0 ? "PASS" : "FAIL"}] \
  "inputs tied low in their island, outputs open$used_note, flops on $spare_clock, $scan_enable and a chain,\
  faults: [few $tie_faults]"

# Spare flops of the other clock domains
set domain_faults {}
set domain_count 0
dict for {clock count} $spare_domain_flops {
  set tie_net NULL
  set flops_found 0
  set instances [expr {[dict exists $domain_spares $clock] ? [dict get $domain_spares $clock] : {}}]
  foreach inst $instances {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie_net [[$inst findITerm L] getNet]
      set tie_used [dict exists $used_spares [$inst getName]]
    }
  }

  # Hold an unused tie to the D pins of its domain's spare flops
  if {$tie_net ne "NULL" && !$tie_used} {
    set outside [llength [$tie_net getBTerms]]
    foreach load [$tie_net getITerms] {
      if {[$load isInputSignal] && ([$load getInst] ni $instances || [[$load getMTerm] getName] ne "D")} {
        incr outside
      }
    }
    if {$outside} {
      lappend domain_faults "[$tie_net getName] drives $outside pins outside the domain's spare flops"
    }
  }

  foreach inst $instances {
    set master [$inst getMaster]
    if {[string match TIELO* [$master getName]]} {
      continue
    }
    if {![$master isSequential]} {
      lappend domain_faults "[$inst getName] is [$master getName]"
      continue
    }
    incr flops_found
    lassign [driving_port [[$inst findITerm CLK] getNet]] found inversions
    if {$found ne $clock || $inversions % 2} {
      lappend domain_faults "[$inst getName]/CLK from $found"
    }
    lassign [driving_port [[$inst findITerm SE] getNet]] found inversions
    if {$found ne $scan_enable || $inversions % 2} {
      lappend domain_faults "[$inst getName]/SE from $found"
    }
    set used [dict exists $used_spares [$inst getName]]
    if {!$used && ($tie_net eq "NULL" || [[$inst findITerm D] getNet] ne $tie_net)} {
      lappend domain_faults "[$inst getName]/D not on the domain's tie"
    }
    if {![dict exists $on_chain [$inst getName]]} {
      lappend domain_faults "[$inst getName] off the chains"
    }
  }
  if {$flops_found != $count} {
    lappend domain_faults "$flops_found flops on $clock against $count"
  }
  incr domain_count $flops_found
}
item spare_domains [expr {[llength $domain_faults] == 0 ? "PASS" : "FAIL"}] \
  "$domain_count spare flops on [dict size $spare_domain_flops] other clocks, faults: [few $domain_faults]"

# Island centres
set centres {}
dict for {key cells} $islands {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list ${spare_prefix}_$key [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Farthest register from its nearest island
set reach -1.0
set registers 0
foreach inst $flops {
  if {[string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach centre $centres {
    lassign $centre island island_x island_y
    set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest "[plain_name $inst] to $nearest_island"
  }
}
if {![llength $centres] || $registers == 0} {
  item spare_reach FAIL "[llength $centres] islands and $registers registers"
} else {
  set reach_um [expr {$reach / $dbu}]
  item spare_reach [expr {$reach_um <= $spare_reach ? "PASS" : "FAIL"}] \
    [format "%.1f um against %.1f um, from %s, over %d registers" $reach_um $spare_reach $farthest $registers]
}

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
