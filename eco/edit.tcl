# Logic edit of the changed unit

set design_input $::env(ECO_START)
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set unit $::env(ECO_UNIT)
interp recursionlimit {} 20000

# Take the fill out
remove_fillers

# Read the resynthesized netlist and the released one
proc read_netlist {side path} {
  upvar #0 ${side}_cells cells ${side}_ports ports
  set cells {}
  set ports {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line kind name master pins
    if {$kind eq "cell"} {
      dict set cells $name [list $master $pins]
    } else {
      dict set ports $master $name
    }
  }
  close $channel
}
read_netlist eco $::env(BUILD)/netlist.tbl
read_netlist base $::env(BUILD)/netlist_base.tbl

# Sort a master's pins by direction, and tell anchors, buffers and inverters from logic
# Registers, clock gates and macros keep their names in both netlists, so they anchor the comparison.
set master_info {}
proc master_info {name} {
  global master_info db
  if {[dict exists $master_info $name]} {
    return [dict get $master_info $name]
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "edit: no master $name"
  }
  set outputs {}
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set family $name
  regexp {^(.*?)x[p0-9][A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $name -> family
  if {[$master isSequential] || [$master isBlock]} {
    set kind anchor
  } elseif {[regexp {^(BUF|HB[0-9])$} $family]} {
    set kind buffer
  } elseif {$family eq "INV"} {
    set kind inverter
  } else {
    set kind logic
  }
  set symmetric [regexp {^(N?AND|N?OR|XN?OR|MAJI?|FA|HA)[0-9]*$} $family]
  set info [list $kind $family $inputs $outputs $symmetric]
  dict set master_info $name $info
  return $info
}

# Number each distinct function of anchors and ports, so that equal logic gets equal numbers
set keys {}
set key_of {}
proc intern {key} {
  global keys key_of
  if {![dict exists $keys $key]} {
    set id [dict size $keys]
    dict set keys $key $id
    dict set key_of $id $key
  }
  return [dict get $keys $key]
}
proc negate {id} {
  global key_of
  set key [dict get $key_of $id]
  if {[string index $key 0] eq "~"} {
    return [string range $key 1 end]
  }
  return [intern "~$id"]
}
proc logic_key {family pin symmetric input_ids} {
  set terms {}
  foreach {input id} $input_ids {
    set class [expr {$symmetric ? "*" : [regsub {[0-9]+$} $input ""]}]
    lappend terms $class:$id
  }
  return [intern "$family.$pin\([join [lsort $terms] ,]\)"]
}

# Function of a net of the routed database
# Buffers pass their input on and inverter pairs cancel, so that repair leaves the functions as they were.
# New loads go on the net nearest the logic that makes the function, but behind a port's buffer.
set db_function {}
set db_root {}
set db_root_rank {}
proc db_function {net} {
  global db_function db_root db_root_rank
  set id [$net getId]
  if {[dict exists $db_function $id]} {
    return [dict get $db_function $id]
  }
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq "NULL"} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    set function [intern [expr {$port ne "" ? "P:$port" : "U:[$net getName]"}]]
    set rank 1
  } else {
    set inst [$driver getInst]
    lassign [master_info [[$inst getMaster] getName]] kind family inputs outputs symmetric
    set pin_name [[$driver getMTerm] getName]
    set rank 3
    switch $kind {
      anchor {
        set function [intern "S:[$inst getName]/$pin_name"]
      }
      buffer {
        set function [db_input_function $inst [lindex $inputs 0]]
        set rank 2
      }
      inverter {
        set function [negate [db_input_function $inst [lindex $inputs 0]]]
      }
      default {
        set input_ids {}
        foreach input $inputs {
          lappend input_ids $input [db_input_function $inst $input]
        }
        set function [logic_key $family $pin_name $symmetric $input_ids]
      }
    }
  }
  dict set db_function $id $function
  if {![dict exists $db_root_rank $function] || $rank > [dict get $db_root_rank $function]} {
    dict set db_root $function $net
    dict set db_root_rank $function $rank
  }
  return $function
}
proc db_input_function {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return [intern "U:[$inst getName]/$pin"]
  }
  return [db_function $net]
}

# Function of a net of a netlist
proc index_drivers {side} {
  upvar #0 ${side}_cells cells ${side}_driver driver ${side}_function function
  set driver {}
  set function {}
  dict for {name cell} $cells {
    lassign $cell master pins
    set outputs [lindex [master_info $master] 3]
    foreach {pin net} $pins {
      if {$pin in $outputs} {
        dict set driver $net [list $name $pin]
      }
    }
  }
}
proc net_function {side net} {
  upvar #0 ${side}_cells cells ${side}_driver driver ${side}_function memo ${side}_ports ports
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  if {![dict exists $driver $net]} {
    set function [intern [expr {[dict exists $ports $net] ? "P:[dict get $ports $net]" : "U:$net"}]]
  } else {
    lassign [dict get $driver $net] name pin_name
    lassign [dict get $cells $name] master pins
    lassign [master_info $master] kind family inputs outputs symmetric
    switch $kind {
      anchor {
        set function [intern "S:$name/$pin_name"]
      }
      buffer {
        set function [pin_function $side $pins [lindex $inputs 0]]
      }
      inverter {
        set function [negate [pin_function $side $pins [lindex $inputs 0]]]
      }
      default {
        set input_ids {}
        foreach input $inputs {
          lappend input_ids $input [pin_function $side $pins $input]
        }
        set function [logic_key $family $pin_name $symmetric $input_ids]
      }
    }
  }
  dict set memo $net $function
  return $function
}
proc pin_function {side pins pin} {
  if {![dict exists $pins $pin]} {
    return [intern "U:$pin"]
  }
  return [net_function $side [dict get $pins $pin]]
}
proc eco_function {net} {
  return [net_function eco $net]
}
index_drivers eco
index_drivers base

# Simulate both netlists on the same random words at every anchor output and port
# A register, clock gate or macro pin whose input takes the same words in both netlists keeps the cone that
# drives it. Sign-off's equivalence check proves the result.
# Each word mixes stretches of high and low density, so that wide conditions and rare events are tried too.
set pattern_bits 8192
set all_ones [expr {(1 << $pattern_bits) - 1}]
expr {srand(1)}
set leaf_words {}
proc random_chunk {} {
  return [expr {int(rand() * 4294967296)}]
}
proc leaf_word {id} {
  global leaf_words pattern_bits
  if {![dict exists $leaf_words $id]} {
    set word 0
    for {set chunk 0} {$chunk < $pattern_bits / 32} {incr chunk} {
      switch [expr {$chunk % 8}] {
        2 {set bits [expr {[random_chunk] & [random_chunk]}]}
        3 {set bits [expr {[random_chunk] | [random_chunk]}]}
        4 {set bits [expr {[random_chunk] & [random_chunk] & [random_chunk]}]}
        5 {set bits [expr {[random_chunk] | [random_chunk] | [random_chunk]}]}
        6 {set bits [expr {[random_chunk] & [random_chunk] & [random_chunk] & [random_chunk]}]}
        7 {set bits [expr {[random_chunk] | [random_chunk] | [random_chunk] | [random_chunk]}]}
        default {set bits [random_chunk]}
      }
      set word [expr {($word << 32) | $bits}]
    }
    dict set leaf_words $id $word
  }
  return [dict get $leaf_words $id]
}
set pin_formulas {}
proc pin_formula {master pin} {
  global pin_formulas all_ones
  if {![dict exists $pin_formulas $master/$pin]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    set formula [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$in(\1)}]
    set formula [regsub -all {\m1\M} [string map {! ~ * & + |} $formula] $all_ones]
    dict set pin_formulas $master/$pin $formula
  }
  return [dict get $pin_formulas $master/$pin]
}
proc net_word {side net} {
  upvar #0 ${side}_cells cells ${side}_driver driver ${side}_words memo ${side}_ports ports
  global all_ones
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  if {![dict exists $driver $net]} {
    set word [leaf_word [net_function $side $net]]
  } else {
    lassign [dict get $driver $net] name pin_name
    lassign [dict get $cells $name] master pins
    lassign [master_info $master] kind family inputs
    if {$kind eq "anchor"} {
      set word [leaf_word [net_function $side $net]]
    } else {
      array set in {}
      foreach input $inputs {
        set in($input) [expr {[dict exists $pins $input] ? [net_word $side [dict get $pins $input]] : [leaf_word [intern "U:$input"]]}]
      }
      set word [expr "([pin_formula $master $pin_name]) & $all_ones"]
    }
  }
  dict set memo $net $word
  return $word
}
set eco_words {}
set base_words {}

# Tell whether a net of the resynthesized netlist reads a register or port that the released one lacks
# Such a cone is rebuilt even where the words agree, since a rare event may not show in them.
set reads_new {}
proc reads_new {net} {
  global reads_new eco_driver eco_cells base_cells eco_ports base_ports
  if {[dict exists $reads_new $net]} {
    return [dict get $reads_new $net]
  }
  if {![dict exists $eco_driver $net]} {
    set result [expr {[dict exists $eco_ports $net] && ![dict exists $base_ports $net]}]
  } else {
    set name [lindex [dict get $eco_driver $net] 0]
    lassign [dict get $eco_cells $name] master pins
    lassign [master_info $master] kind family inputs
    if {$kind eq "anchor"} {
      set result [expr {![dict exists $base_cells $name]}]
    } else {
      set result 0
      foreach input $inputs {
        if {[dict exists $pins $input] && [reads_new [dict get $pins $input]]} {
          set result 1
          break
        }
      }
    }
  }
  dict set reads_new $net $result
  return $result
}

# Tell whether a net of the resynthesized netlist reads a register of the changed unit
# A cone outside the unit that does so keeps its cells only where its logic is the same, since the change can act
# on it in states that random words seldom reach (the unpacker's ready at a fill of 48 to 51 words).
set reads_unit {}
proc reads_unit {net} {
  global reads_unit eco_driver eco_cells unit
  if {[dict exists $reads_unit $net]} {
    return [dict get $reads_unit $net]
  }
  set result 0
  if {[dict exists $eco_driver $net]} {
    set name [lindex [dict get $eco_driver $net] 0]
    lassign [dict get $eco_cells $name] master pins
    lassign [master_info $master] kind family inputs
    if {$kind eq "anchor"} {
      set result [string match $unit/* $name]
    } else {
      foreach input $inputs {
        if {[dict exists $pins $input] && [reads_unit [dict get $pins $input]]} {
          set result 1
          break
        }
      }
    }
  }
  dict set reads_unit $net $result
  return $result
}

# Number the functions of the released netlist
# Repair keeps the function of every net that it leaves under its name, so a net of the released netlist
# stands for the database's net of the same name.
set base_root {}
dict for {net cell} $base_driver {
  set function [net_function base $net]
  lassign [dict get $base_cells [lindex $cell 0]] master
  if {[lindex [master_info $master] 0] ne "buffer" && ![dict exists $base_root $function]} {
    dict set base_root $function $net
  }
}

# Number the functions of every net of the routed database
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    db_function $net
  }
}
puts "edit: [dict size $db_root] functions in the routed database"

# Build a net of the resynthesized netlist where the database lacks its function
# Cells are copied from the resynthesized netlist with their masters, and buffers are left to repair.
set touched {}
set added_cells {}
set new_flops {}
set new_gates {}
set pending_anchors {}
# Take a name that no cell and no net of the database has, since the written netlist shares one namespace
proc free_name {name} {
  global block
  set candidate $name
  for {set index 1} {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {incr index} {
    set candidate "${name}_eco$index"
  }
  return $candidate
}
proc build_net {eco_net} {
  global db_root base_root key_of eco_driver eco_cells block db unit touched added_cells new_flops new_gates
  global pending_anchors
  set function [eco_function $eco_net]
  if {[dict exists $base_root $function] && ![string match P:* [dict get $key_of $function]]} {
    set net [$block findNet [dict get $base_root $function]]
    if {$net ne "NULL"} {
      return $net
    }
  }
  if {[dict exists $db_root $function]} {
    return [dict get $db_root $function]
  }
  if {![dict exists $eco_driver $eco_net]} {
    error "edit: the database has no net for $eco_net"
  }
  lassign [dict get $eco_driver $eco_net] name pin_name
  lassign [dict get $eco_cells $name] master pins
  lassign [master_info $master] kind family inputs outputs
  if {$kind eq "buffer"} {
    return [build_net [dict get $pins [lindex $inputs 0]]]
  }
  if {$kind eq "anchor"} {
    if {![string match $unit/* $name] || [$block findInst $name] ne "NULL"} {
      error "edit: $name drives $eco_net but is neither new in $unit nor has the net"
    }
    # New flops take their scan twin and new clock gates LVT, as the scan swap gives them
    if {[regexp {^DFF[HL]QNx} $master]} {
      set inst [odb::dbInst_create $block [$db findMaster [regsub {^DFF([HL])QNx} $master {SDF\1x}]] $name]
      lappend new_flops $inst
    } elseif {[regexp {^ICG} $master]} {
      set inst [odb::dbInst_create $block [$db findMaster [regsub {_(R|SL)$} $master _L]] $name]
      lappend new_gates $inst
    } else {
      error "edit: $name ($master) is new, and the edit adds only flops and clock gates"
    }
    lappend pending_anchors $name
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] [free_name $name]]
  }
  lappend added_cells [$inst getName]
  set result NULL
  foreach output $outputs {
    if {![dict exists $pins $output]} {
      continue
    }
    set output_net [dict get $pins $output]
    set net [odb::dbNet_create $block [free_name $output_net]]
    [$inst findITerm $output] connect $net
    dict set db_root [eco_function $output_net] $net
    dict set touched [$net getName] 1
    if {$output eq $pin_name} {
      set result $net
    }
  }
  if {$kind ne "anchor"} {
    foreach input $inputs {
      if {[dict exists $pins $input]} {
        set net [build_net [dict get $pins $input]]
        [$inst findITerm $input] connect $net
        dict set touched [$net getName] 1
      }
    }
  }
  return $result
}

# Give each pin of an anchor the function that the resynthesized netlist gives it
# The clock and scan pins of new flops are joined once they are placed.
set reconnected {}
proc connect_anchor {name} {
  global eco_cells base_cells block touched reconnected new_flops new_gates unit
  set inst [$block findInst $name]
  lassign [dict get $eco_cells $name] master pins
  lassign [master_info $master] kind family inputs
  foreach input $inputs {
    if {![dict exists $pins $input] || ($input eq "CLK" && ($inst in $new_flops || $inst in $new_gates))} {
      continue
    }
    set eco_net [dict get $pins $input]
    set pin [$inst findITerm $input]
    set net [$pin getNet]
    if {$net ne "NULL" && [dict exists $base_cells $name]} {
      set base_pins [lindex [dict get $base_cells $name] 1]
      if {[dict exists $base_pins $input] && ![reads_new $eco_net]
          && ([string match $unit/* $name] || ![reads_unit $eco_net])
          && [net_word base [dict get $base_pins $input]] == [net_word eco $eco_net]} {
        continue
      }
    }
    if {$net ne "NULL" && [db_function $net] == [eco_function $eco_net]} {
      continue
    }
    set target [build_net $eco_net]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
      $pin disconnect
    }
    $pin connect $target
    dict set touched [$target getName] 1
    lappend reconnected "$name/$input"

  }
}

# Bring every anchor to the resynthesized netlist, the new ones of the changed unit first
set anchors 0
dict for {name cell} $eco_cells {
  if {[string match $unit/* $name] && [lindex [master_info [lindex $cell 0]] 0] eq "anchor"} {
    if {[$block findInst $name] eq "NULL"} {
      build_net [dict get [lindex $cell 1] [lindex [master_info [lindex $cell 0]] 3 0]]
    }
    incr anchors
  }
}

# Compare the anchors outside the unit too. Synthesis optimizes across module borders, so a cone outside the unit can
# hold logic of the unit: the unpacker's registers read the line store's ready, whose threshold the change moves.
set outside 0
dict for {name cell} $eco_cells {
  if {[lindex [master_info [lindex $cell 0]] 0] eq "anchor" && [$block findInst $name] ne "NULL"} {
    set before [llength $reconnected]
    connect_anchor $name
    if {![string match $unit/* $name] && [llength $reconnected] > $before} {
      incr outside
    }
  }
}
puts "edit: $outside anchors outside $unit reconnected"
while {[llength $pending_anchors]} {
  set name [lindex $pending_anchors 0]
  set pending_anchors [lrange $pending_anchors 1 end]
  connect_anchor $name
}
puts "edit: $anchors anchors of $unit compared, [llength $reconnected] pins reconnected, [llength $added_cells] cells added"

# Hand the scan path of each flop that the new logic drops to the flop after it
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $unit/* $name] || [dict exists $eco_cells $name]} {
    continue
  }
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match SDF* [$master getName]]} {
    set scan_net [[$inst findITerm SI] getNet]
    set out_net [[$inst findITerm QN] getNet]
    foreach pin [$out_net getITerms] {
      if {[[$pin getMTerm] getName] eq "SI"} {
        $pin disconnect
        $pin connect $scan_net
      }
    }
    foreach port [$out_net getBTerms] {
      $port disconnect
      $port connect $scan_net
    }
    dict set touched [$scan_net getName] 1
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      dict set touched [[$pin getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
  incr dropped
}
puts "edit: $dropped flops of $unit dropped"

# Remove the cells that drive nothing any more, repair buffers among them
# The search starts at the drivers of the nets that lost loads, and goes on behind each removed cell.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getName]
    }
  }
  return ""
}
set candidates {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend candidates [driver_of $net]
  }
}
set removed_cells {}
while {[llength $candidates]} {
  set name [lindex $candidates end]
  set candidates [lrange $candidates 0 end-1]
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs 0
  set loads 0
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr loads [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
  }
  if {$outputs == 0 || $loads > 0} {
    continue
  }
  set input_nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      if {[$pin isInputSignal]} {
        lappend input_nets $net
      }
    }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $input_nets {
    lappend candidates [driver_of $net]
  }
}
set removed [llength $removed_cells]
puts "edit: $removed cells removed"

# Drop the nets that no pin uses any more
set dropped_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dropped_nets
  }
}

# Place each new cell at the mean of the cells it connects to, a few times over for chains of new cells
set new_cells {}
foreach name $added_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}
proc mean_place {inst places fanout_limit} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $places $other_inst]} {
        lassign [dict get $places $other_inst] x y
      } elseif {[$other_inst isPlaced]} {
        set box [$other_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set places {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_cells {
    set place [mean_place $inst $places 40]
    if {[llength $place]} {
      dict set places $inst $place
    }
  }
}

# Place what only wide nets reach by all the cells on them
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    set place [mean_place $inst $places 1000000]
    if {[llength $place]} {
      dict set places $inst $place
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places $inst]} {
    error "edit: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Collect the released flops with their places, clock functions and clock ports
set scan_flops {}
set ports_of_nets {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $ports_of_nets [$clock_net getId]]} {
      dict set ports_of_nets [$clock_net getId] [clock_port $clock_net]
    }
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y [db_function $clock_net] [dict get $ports_of_nets [$clock_net getId]]]
  }
}

# Find the released flop nearest to a cell whose field at the index has the value
proc nearest_flop {inst index value} {
  global scan_flops
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach entry $scan_flops {
    lassign $entry flop flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && [lindex $entry $index] eq $value} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Clock each new flop and clock gate from the nearest leaf of its clock or gated clock
# The nearest released flop whose clock pin has the same function sits on that leaf. The flops behind a new
# clock gate have no such neighbour and hang on the gate's output.
proc connect_clock {inst} {
  global eco_cells touched
  set eco_net [dict get [lindex [dict get $eco_cells [$inst getName]] 1] CLK]
  set neighbour [nearest_flop $inst 3 [eco_function $eco_net]]
  if {$neighbour ne "NULL"} {
    set net [[$neighbour findITerm CLK] getNet]
  } else {
    set net [build_net $eco_net]
    $net setSigType CLOCK
  }
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] 1
  return $net
}
# A new clock gate takes the clock net of the nearest released gate on the same clock, so that it sits as deep
# in the tree as its siblings.
set released_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $new_gates} {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend released_gates [list $inst $x $y [db_function $clock_net]]
    }
  }
}
foreach inst $new_gates {
  set function [eco_function [dict get [lindex [dict get $eco_cells [$inst getName]] 1] CLK]]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach entry $released_gates {
    lassign $entry gate gate_x gate_y gate_function
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance < $best_distance && $gate_function eq $function} {
      set best $gate
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net

    # Size the gate as that sibling, which the tree sized for the same load of leaf buffers
    # At the synthesized ICGx1 the gate's output slew reached 386 ps against the limit of 320.
    $inst swapMaster [$best getMaster]
    dict set touched [$net getName] 1
  } else {
    connect_clock $inst
  }
  puts "edit: clock gate [$inst getName] clocked from [[[$inst findITerm CLK] getNet] getName]"
}

# Scan-enable each new flop as a nearby flop of its clock port, and link it into the chain ahead of that flop,
# so that the chain keeps its ends
# The flops of one clock or clock gate share one neighbour, so that they follow each other in the chain and only
# the first of them takes the chain from a flop clocked apart.
set neighbours {}
foreach inst $new_flops {
  set name [$inst getName]
  set clock_net [connect_clock $inst]
  set function [eco_function [dict get [lindex [dict get $eco_cells $name] 1] CLK]]
  if {![dict exists $neighbours $function]} {
    dict set neighbours $function [nearest_flop $inst 4 [clock_port $clock_net]]
  }
  set neighbour [dict get $neighbours $function]
  if {$neighbour eq "NULL"} {
    error "edit: no flop shares the clock port of $name"
  }
  set net [[$neighbour findITerm SE] getNet]
  [$inst findITerm SE] connect $net
  dict set touched [$net getName] 1
  set neighbour_scan [$neighbour findITerm SI]
  set chain_net [$neighbour_scan getNet]
  set out_net [[$inst findITerm QN] getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "${name}_scan"]
    [$inst findITerm QN] connect $out_net
  }
  $neighbour_scan disconnect
  $neighbour_scan connect $out_net
  [$inst findITerm SI] connect $chain_net
  dict set touched [$chain_net getName] 1
  dict set touched [$out_net getName] 1
}
puts "edit: [llength $new_flops] new flops clocked and chained, [llength $new_gates] new clock gates clocked"

global_connect

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Give each new clock gate leaf buffers once its flops are legal, as the tree gave the released gates
# The released gates of the line store drive about seven flops a leaf through BUFx6f, so the new ones get the same.
set leaf_buffer [lindex $clock_buffers 1]
set leaf_size 7
set leaf_buffers 0
set leaf_cells {}
foreach gate $new_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $pin $x $y]
    }
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {([llength $sinks] + $leaf_size - 1) / $leaf_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member pin x y
      lappend pins [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [expr {$sum_x / [llength $members] / double([$block getDbUnitsPerMicron])}] \
      [expr {$sum_y / [llength $members] / double([$block getDbUnitsPerMicron])}]]
    set name [string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]_$group
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
      -buffer_name clkbuf_eco_$name -net_name clknet_eco_$name
    set leaf_net [[lindex $members 0 0] getNet]
    $leaf_net setSigType CLOCK
    set buffer [[lindex [lmap pin [$leaf_net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getInst]
    $buffer setPlacementStatus PLACED
    lappend leaf_cells $buffer
    dict set touched [$leaf_net getName] 1
    incr leaf_buffers
  }
  dict set touched [$gated_net getName] 1
}
puts "edit: $leaf_buffers leaf buffers behind the new clock gates"

# Legalize the leaf buffers alone
foreach inst [$block getInsts] {
  if {$inst ni $leaf_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set new_cells [concat $new_cells $leaf_cells]

# Repair slew, load and setup of the new logic on estimated wires before it is routed
# The new cells come at the sizes of synthesis, and routing their nets first and repairing after left the router
# thousands of markers in the crowded line store. Cells of the released top outside the unit are held.
set states_before {}
foreach inst [$block getInsts] {
  dict set states_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set held {}
foreach inst [$block getInsts] {
  if {![string match $unit/* [$inst getName]] && $inst ni $new_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set new_names [lmap inst $new_cells {$inst getName}]
estimate_parasitics -placement
repair_design
source tools/repair_effort.tcl
repair_timing -setup -setup_margin $setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
set new_cells {}
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_cells $inst
  }
}

# Legalize what the repair added or resized
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name]
      && [dict get $states_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend repaired $inst
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
estimate_parasitics -placement
puts [format "edit: %d cells added or resized by repair, setup %.1f ps on estimated wires" [llength $repaired] \
  [sta::worst_slack -max]]

# Take the wires off every net whose pins changed, and list them for the router
set listing [open $::env(BUILD)/edit_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
set listing [open $::env(BUILD)/edit_cells.txt w]
foreach inst $new_cells {
  puts $listing "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $removed_cells {
  puts $listing "removed\t$name"
}
foreach pin $reconnected {
  puts $listing "reconnected\t$pin"
}
close $listing
puts "edit: [llength $new_cells] cells added, [llength $new_flops] of them flops and [llength $new_gates] clock gates, $removed removed, $dropped flops dropped, [dict size $touched] nets to route"

write_db $::env(BUILD)/edit.odb
