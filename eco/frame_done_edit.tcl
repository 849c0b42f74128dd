# Frame done: spare cell mapping

set design_input $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Longest wire between repeaters, in um: the clear, which follows the address decode, and the frame done bit
set clear_span 30.0
set done_span 45.0

proc fail {message} {
  puts "edit: FAIL $message"
  exit 1
}

# Index the instances by name
set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] $inst
}

# Names are matched without the escapes that the database keeps before brackets
proc find_inst {pattern} {
  set names {}
  foreach name [dict keys $::instances] {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lappend names $name
    }
  }
  if {[llength $names] != 1} {
    fail "$pattern matches [llength $names] instances"
  }
  return [dict get $::instances [lindex $names 0]]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return [$pin getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers and inverters pass a signal on, the second flipping it
proc repeater_polarity {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return 1
  }
  if {[regexp {^INV} $master]} {
    return 0
  }
  return ""
}

# List every net that carries the signal of a net, with its polarity (1 for the same value)
proc copies {net} {
  set found [list $net 1]
  set queue [list $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue current polarity]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set kind [repeater_polarity $inst]
      if {$kind eq "" || [[$inst getMaster] isSequential]} {
        continue
      }
      set next [output_net $inst]
      if {[dict exists $found $next]} {
        continue
      }
      set next_polarity [expr {$kind ? $polarity : !$polarity}]
      dict set found $next $next_polarity
      lappend queue $next $next_polarity
    }
  }
  return $found
}

# Trace a net back through buffers and inverters to the net that they repeat
proc origin {net} {
  set polarity 1
  for {set depth 0} {$depth < 32} {incr depth} {
    set pin [driver $net]
    if {$pin eq "NULL"} {
      break
    }
    set kind [repeater_polarity [$pin getInst]]
    if {$kind eq ""} {
      break
    }
    set net [[[$pin getInst] findITerm A] getNet]
    set polarity [expr {$kind ? $polarity : !$polarity}]
  }
  return [list $net $polarity]
}

# Pick the copy of a signal with the given polarity whose driver lies nearest a point
proc nearest_copy {net polarity point} {
  set best NULL
  set best_distance inf
  dict for {copy copy_polarity} [copies $net] {
    if {$copy_polarity != $polarity || [$copy isSpecial] || [llength [$copy getBTerms]]} {
      continue
    }
    set pin [driver $copy]
    if {$pin eq "NULL"} {
      continue
    }
    set place [location [$pin getInst]]
    set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    fail "no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

# Gates of a register's next-state logic, up to a depth, as input pins with their nets
proc fanin_pins {pin depth} {
  set pins {}
  set frontier [list $pin]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach current $frontier {
      set net [$current getNet]
      set source [driver $net]
      if {$source eq "NULL" || [[[$source getInst] getMaster] isSequential]} {
        continue
      }
      foreach input [[$source getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pins $input
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Tell the term of a gate that a pin belongs to
# The AND-OR and OR-AND cells number their pins by term (A1, A2, B1, ...), with a lone letter as a term of its own;
# the inputs of a simple gate form one term.
proc pin_group {pin} {
  set name [[$pin getMTerm] getName]
  set numbered 0
  foreach other [[$pin getInst] getITerms] {
    if {[regexp {^[A-Z]+[0-9]+$} [[$other getMTerm] getName]]} {
      set numbered 1
    }
  }
  if {!$numbered} {
    return all
  }
  regexp {^[A-Z]+} $name letters
  return $letters
}

# Find the signal that meets a register's output in one gate of each listed register's next-state logic
# For each pair, the gate in the fan-in of the register's D pin that reads a copy of the anchor flop's output
# gives its other inputs; the signal they share over every pair is the one sought. The gate combines the two in
# one term, so both enter it in the same polarity, and the anchor's flop drives its inverse (QN). The result is the
# partner's source net, and whether that net carries the partner itself or its inverse.
proc shared_partner {pairs depth} {
  set common ""
  foreach {register anchor} $pairs {
    set anchor_copies [copies [output_net $anchor]]
    set partners {}
    foreach pin [fanin_pins [$register findITerm D] $depth] {
      set net [$pin getNet]
      if {![dict exists $anchor_copies $net]} {
        continue
      }
      set anchor_polarity [dict get $anchor_copies $net]
      set group [pin_group $pin]
      foreach other [[$pin getInst] getITerms] {
        if {![$other isInputSignal] || [$other getNet] eq "NULL" || [$other getNet] eq $net
            || [pin_group $other] ne $group} {
          continue
        }
        lassign [origin [$other getNet]] root polarity
        dict set partners [$root getName] [expr {$polarity != $anchor_polarity}]
      }
    }
    if {$common eq ""} {
      set common $partners
    } else {
      set kept {}
      dict for {name same} $common {
        if {[dict exists $partners $name] && [dict get $partners $name] == $same} {
          dict set kept $name $same
        }
      }
      set common $kept
    }
  }
  if {[dict size $common] != 1} {
    fail "shared partner: [dict size $common] candidates ([dict keys $common])"
  }
  return $common
}

# Anchors
set regs u_config/u_regs
set collector u_collector
set read_flop [find_inst "$regs/read_data\\\[6\\\]*"]
set frame_captured_flop [find_inst "$collector/frame_captured*"]
set tvalid_flop [find_inst "$collector/m_axis_tvalid*"]
set tlast_flop [find_inst "$collector/m_axis_tlast*"]
set data_flop [find_inst "u_config/u_crossing/held_data\\\[6\\\]*"]
set reset_root [output_net [find_inst u_core_reset/u_bypass]]
set tready_net [[$block findBTerm m_axis_tready] getNet]

# Spare cells, grouped by island
set spare_prefix ${spare_prefix}_
set islands {}
foreach name [lsearch -all -inline -glob [dict keys $instances] ${spare_prefix}*] {
  if {![regexp "^(${spare_prefix}\\d+_\\d+)_(\[A-Za-z0-9\]+)_(\\d+)\$" $name -> island kind index]} {
    continue
  }
  dict lappend islands $island $name
}
set used {}
set changed {}

proc island_centre {island} {
  set xs {}
  set ys {}
  foreach name [dict get $::islands $island] {
    lassign [location [dict get $::instances $name]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc nearest_island {point} {
  set best ""
  set best_distance inf
  foreach island [dict keys $::islands] {
    lassign [island_centre $island] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $island
      set best_distance $distance
    }
  }
  return $best
}

# Take a free spare cell of a kind from an island, or from the next nearest one that has it
proc take {island kind role} {
  set point [island_centre $island]
  set order [lsort -real -index 1 [lmap candidate [dict keys $::islands] {
    lassign [island_centre $candidate] x y
    list $candidate [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  }]]
  foreach entry $order {
    foreach name [lsort [dict get $::islands [lindex $entry 0]]] {
      if {[string match *_${kind}_* $name] && ![dict exists $::used $name]} {
        dict set ::used $name $role
        return [dict get $::instances $name]
      }
    }
  }
  fail "no free $kind left"
}

# Connect a spare cell's pins, noting every net whose pins change
# Spare gates are held from repair (dont_touch), so the hold is lifted around each change.
proc attach {inst pin_name net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set pin [$inst findITerm $pin_name]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    $pin disconnect
  }
  $pin connect $net
  $inst setDoNotTouch $held
  dict set ::changed [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_frame_done_$name]
  dict set ::changed [$net getName] 1
  return $net
}

proc gate {island kind role inputs} {
  set inst [take $island $kind $role]
  dict for {pin_name net} $inputs {
    attach $inst $pin_name $net
  }
  set output [new_net $role]
  attach $inst Y $output
  puts [format "edit: %-14s %-24s %s" $role [$inst getName] [join [lmap {p n} $inputs {string cat $p "=" [$n getName]}]]]
  return $output
}

# Read path of bit 6
# The read data register's D pin is driven through an inverter by an OR-AND gate whose first two terms each hold
# the load condition, inverted, beside one half of the bit's read value, inverted. Adding the frame done bit into the
# first half's term leaves the hold and reset terms as they are.
set read_inverter [[driver [[$read_flop findITerm D] getNet]] getInst]
if {[repeater_polarity $read_inverter] ne "0"} {
  fail "read data bit 6 is not driven by an inverter"
}
set read_gate [[driver [[$read_inverter findITerm A] getNet]] getInst]
if {![string match OA33* [[$read_gate getMaster] getName]]} {
  fail "read data bit 6 gate is [[$read_gate getMaster] getName]"
}
set load_group {}
foreach pin_name {A1 A2 A3} {
  lappend load_group [[$read_gate findITerm $pin_name] getNet]
}
set load_net ""
foreach pin_name {B1 B2 B3} {
  set net [[$read_gate findITerm $pin_name] getNet]
  if {$net in $load_group} {
    set load_net $net
  }
}
set value_net ""
foreach net $load_group {
  if {$net ne $load_net} {
    set value_net $net
  }
}
if {$load_net eq "" || $value_net eq ""} {
  fail "read data bit 6 gate has no shared load term"
}
set value_pins {}
foreach pin [$value_net getITerms] {
  if {[$pin isInputSignal]} {
    if {[$pin getInst] ne $read_gate} {
      fail "read value half [$value_net getName] has other loads"
    }
    lappend value_pins [[$pin getMTerm] getName]
  }
}

# Status select and write strobe
# The select is the signal that meets each sticky bit in the read data's next-state logic, and the write strobe
# the one that meets each bit of the write data in the sticky bits' next-state logic.
set select_pairs {}
set strobe_pairs {}
foreach bit {0 1 2 3 4 5} {
  lappend select_pairs [find_inst "$regs/read_data\\\[$bit\\\]*"] [find_inst "$regs/sticky\\\[$bit\\\]*"]
  lappend strobe_pairs [find_inst "$regs/sticky\\\[$bit\\\]*"] [find_inst "u_config/u_crossing/held_data\\\[$bit\\\]*"]
}
lassign [shared_partner $select_pairs 4] select_name select_true
lassign [shared_partner $strobe_pairs 4] strobe_name strobe_true
puts "edit: status select from $select_name ([expr {$select_true ? {true} : {inverted}}])"
puts "edit: status write strobe from $strobe_name ([expr {$strobe_true ? {true} : {inverted}}])"
set select_root [$block findNet $select_name]
set strobe_root [$block findNet $strobe_name]

# Islands beside the register block and the output collector
set register_point [location $read_flop]
set output_point [location $tvalid_flop]
set register_island [nearest_island $register_point]
set output_island [nearest_island $output_point]
puts "edit: register island $register_island, output island $output_island"

# Repeat a signal along the corridor from one island to another, through pairs of inverters
# The corridor runs along the output island's row and the register island's column, where the islands stand in
# the strip under the tiles and in the column beside the register block.
proc repeat {net from to role span} {
  global dbu register_island output_island
  lassign [island_centre $register_island] corner_x -
  lassign [island_centre $output_island] - corner_y
  lassign [island_centre $from] x0 y0
  lassign [island_centre $to] x1 y1
  set legs [list [list $x0 $y0 $corner_x $corner_y] [list $corner_x $corner_y $x1 $y1]]
  set length 0
  foreach leg $legs {
    lassign $leg ax ay bx by
    set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
  }
  set stages [expr {int(ceil(double($length) / $dbu / $span)) - 1}]
  if {$stages % 2} {
    incr stages
  }
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * double($length) / ($stages + 1)}]
    foreach leg $legs {
      lassign $leg ax ay bx by
      set span [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$along <= $span} {
        set fraction [expr {$span ? $along / $span : 0}]
        set point [list [expr {$ax + ($bx - $ax) * $fraction}] [expr {$ay + ($by - $ay) * $fraction}]]
        break
      }
      set along [expr {$along - $span}]
    }
    set net [gate [nearest_island $point] INVx2 ${role}_$stage [dict create A $net]]
  }
  puts [format "edit: %s over %.1f um, %d repeaters" $role [expr {double($length) / $dbu}] $stages]
  return $net
}

# Both flops stand beside the output collector, so that the frame end, which TREADY enters late in the cycle, stays
# short. The write strobe's clear and the frame done bit cross the die to and from the register block with a whole
# cycle each.
set point [island_centre $output_island]
set pending [take $output_island SDFHx1 pending]
set pending_n [output_net $pending]
dict set changed [$pending_n getName] 1
set done [take $output_island SDFHx1 frame_done]
set done_n [output_net $done]
dict set changed [$done_n getName] 1
set tvalid [nearest_copy [output_net $tvalid_flop] 0 $point]
set tlast_n [nearest_copy [output_net $tlast_flop] 1 $point]
set tready [nearest_copy $tready_net 1 $point]
set captured_n [nearest_copy [output_net $frame_captured_flop] 1 $point]
set reset_output [nearest_copy $reset_root 1 $point]

# Clear of frame done: the write strobe of STATUS with data bit 6, made beside the register block
set point [island_centre $register_island]
set data [nearest_copy [output_net $data_flop] 0 $point]
set select_n [nearest_copy $select_root [expr {!$select_true}] $point]
# The write strobe is the write access ANDed with the select, which comes last from the address decode, so the
# select enters the last gate. The AND-OR gates' OR inputs stay on their island's tie, so each is a plain AND.
set strobe_gate [[driver $strobe_root] getInst]
if {![string match AND2* [[$strobe_gate getMaster] getName]]} {
  fail "the write strobe comes from [[$strobe_gate getMaster] getName], not an AND"
}
set access ""
set select ""
foreach pin_name {A B} {
  set net [[$strobe_gate findITerm $pin_name] getNet]
  lassign [origin $net] root polarity
  if {$root eq $select_root && $polarity} {
    set select $net
  } else {
    set access $net
  }
}
if {$access eq "" || $select eq ""} {
  fail "the write strobe's AND does not take the status select"
}
set write_data [gate $register_island AO22x1 write_data [dict create A1 $access A2 $data]]
set clear [gate $register_island AO21x1 clear [dict create A1 $select A2 $write_data]]
set clear_far [repeat $clear $register_island $output_island clear $clear_span]

# Last transfer of the frame: pending, TLAST, TVALID and TREADY, with TREADY last
set tready_n [gate $output_island INVx2 tready_n [dict create A $tready]]
set pending_last [gate $output_island NOR2x1 pending_last [dict create A $pending_n B $tlast_n]]
set not_offered [gate $output_island NAND2x1 not_offered [dict create A $pending_last B $tvalid]]
set frame_end [gate $output_island NOR2x1 frame_end [dict create A $not_offered B $tready_n]]

# Pending frame end: set by the frame's capture, cleared by its last transfer
set captured [gate $output_island INVx2 captured [dict create A $captured_n]]
set pending_kept [gate $output_island NOR2x1 pending_kept [dict create A $pending_n B $frame_end]]
set pending_next [gate $output_island AO22x1 pending_next [dict create A1 $captured A2 $reset_output B1 $pending_kept B2 $reset_output]]
attach $pending D $pending_next

# Frame done: set by the last transfer, which wins over the clear
set done_kept [gate $output_island NOR2x1 done_kept [dict create A $done_n B $clear_far]]
set done_next [gate $output_island AO22x1 done_next [dict create A1 $frame_end A2 $reset_output B1 $done_kept B2 $reset_output]]
attach $done D $done_next

# Read value: the first half's term takes (not select or not frame done) as well
set done_n_far [repeat $done_n $output_island $register_island done_n $done_span]
set value_new [gate $register_island OA21x2 read_value [dict create A1 $select_n A2 $done_n_far B $value_net]]
foreach pin_name $value_pins {
  attach $read_gate $pin_name $value_new
}

# Lists for the route stage, the floorplan check and the record
set channel [open $::env(BUILD)/used_spares.txt w]
puts $channel "# spare cells that the frame done fix uses, with their roles"
dict for {name role} $used {
  puts $channel "$name $role"
}
close $channel
set channel [open $::env(BUILD)/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $channel $name
}
close $channel
puts "edit: [dict size $used] spare cells used, [dict size $changed] nets changed"

write_db $::env(BUILD)/edit.odb
write_def $::env(BUILD)/edit.def
