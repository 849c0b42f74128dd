# Crosstalk screen of a routed level

# Read the arguments, each NAME=VALUE
set options [dict create level top mode func factors 2,0 top_module rms_top tile_module rms_tile corners ss,ff \
  ranked 50 buses {win_* wgt_* ctl_* quad_*}]
set usage "usage: crosstalk_screen.tcl netlist=NETLIST def=DEF spef=SPEF sdc=SDC work=DIR \[macros=DIR\]\
  \[level=top|tile\] \[mode=func|shift\] \[factors=UPPER,LOWER\] \[spef_ss=SPEF\] \[spef_ff=SPEF\] \[spef_tt=SPEF\]\
  \[corners=ss,ff,tt\] \[ranked=50\] \[buses=PATTERNS\]"
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "argument $word is not NAME=VALUE"
  }
  if {$key ni {netlist def spef spef_ss spef_ff spef_tt macros sdc work level mode factors top_module tile_module
      corners ranked buses}} {
    error "unknown argument $key\n$usage"
  }
  dict set options $key $value
}
set level [dict get $options level]
if {$level ni {top tile}} {
  error "level $level is neither top nor tile"
}
set required {netlist def spef sdc work}
if {$level eq "top"} {
  lappend required macros
}
foreach key $required {
  if {![dict exists $options $key]} {
    error $usage
  }
}
proc progress {message} {
  puts "crosstalk_screen: $message"
  flush stdout
}
proc input_file {key} {
  global options
  if {![dict exists $options $key]} {
    error "no $key given"
  }
  set path [dict get $options $key]
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path ($key)"
  }
  return $path
}

# Check the corners and their parasitics
# Setup is judged at SS and hold at FF, so both must be loaded.
set kit_corners {ss SS tt TT ff FF}
set corners [split [dict get $options corners] ,]
foreach corner $corners {
  if {![dict exists $kit_corners $corner]} {
    error "corner $corner is none of [dict keys $kit_corners]"
  }
  set key [expr {[dict exists $options spef_$corner] ? "spef_$corner" : "spef"}]
  dict set spef_files $corner [input_file $key]
}
foreach corner {ss ff} {
  if {$corner ni $corners} {
    error "corners must include ss and ff"
  }
}
set netlist [input_file netlist]
set def_file [input_file def]
set sdc_file [input_file sdc]
set work [dict get $options work]
file mkdir $work

# Check the mode against the constraints
set mode [dict get $options mode]
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
if {[regexp {\.(func|shift)\.sdc$} $sdc_file -> sdc_mode] && $sdc_mode ne $mode} {
  error "mode $mode does not match the constraints $sdc_file"
}
progress "level $level, mode $mode"

# Check the coupling factors
# Setup at SS and hold at FF are judged at both factors, since a factor moves the clock nets as well as the data.
if {![regexp {^([^,]+),([^,]+)$} [dict get $options factors] -> upper lower] ||
    ![string is double -strict $upper] || ![string is double -strict $lower]} {
  error "factors [dict get $options factors] are not UPPER,LOWER"
}
if {$upper <= 1.0 || $lower >= 1.0} {
  error "factors must have UPPER above 1 and LOWER below 1, not $upper,$lower"
}
if {[format %.1f $upper] != $upper || [format %.1f $lower] != $lower} {
  error "factors $upper,$lower have more than one decimal"
}
set upper [format %.1f $upper]
set lower [format %.1f $lower]
set factors [list 1.0 $upper $lower]
progress "coupling factors 1.0, $upper and $lower, setup at SS and hold at FF at each"

# Scale every coupling capacitor in a copy of each SPEF
# This OpenSTA build grounds the coupling capacitors whole for any read_spef -coupling_reduction_factor above
# zero and refuses one below, so a factor other than 1 or 0 is read as a scaled copy at factor 1.0. The copy
# also counts the coupling capacitors and sums them in farads.
proc scale_coupling {source target factor} {
  set input [open $source]
  set output [open $target w]
  fconfigure $input -buffersize 1048576
  fconfigure $output -buffersize 1048576
  set couplings 0
  set sum 0.0
  set unit ""
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$section eq "*C_UNIT"} {
        set scale [dict create FF 1e-15 PF 1e-12 NF 1e-9]
        if {![dict exists $scale [lindex $line 2]]} {
          error "unknown capacitance unit in $source: $line"
        }
        set unit [expr {[lindex $line 1] * [dict get $scale [lindex $line 2]]}]
      }
    } elseif {$section eq "*CAP" && [llength $line] == 4} {
      lassign $line index first second value
      set line "$index $first $second [expr {$factor * $value}]"
      incr couplings
      set sum [expr {$sum + $value}]
    }
    puts $output $line
  }
  close $input
  close $output
  if {$unit eq ""} {
    error "$source has no *C_UNIT"
  }
  return [list $couplings [expr {$sum * $unit}]]
}

# Take each node's coupling off its ground capacitance in a copy of each SPEF
# OpenSTA counts a negative capacitor as zero, so a negative factor drops the coupling capacitors and lowers the
# ground capacitance of each coupled node by |factor| times its coupling instead. A node's ground can't go below
# zero, so the copy also returns the nodes floored and the capacitance that the floor kept, in farads.
proc reduce_ground {source target factor} {
  set input [open $source]
  set output [open $target w]
  fconfigure $input -buffersize 1048576
  fconfigure $output -buffersize 1048576
  set magnitude [expr {abs($factor)}]
  set couplings 0
  set sum 0.0
  set floored 0
  set lost 0.0
  set unit ""
  set section ""
  set prefix ""
  set pins {}
  set ground {}
  set coupled {}
  while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[string index $line 0] eq "*"} {
      set keyword [lindex $fields 0]

      # Write the ground capacitors of the net just read
      if {$section eq "*CAP" && $keyword ne "*CAP"} {
        dict for {node entry} $ground {
          lassign $entry index value
          set value [expr {$value - $magnitude * ([dict exists $coupled $node] ? [dict get $coupled $node] : 0.0)}]
          if {$value < 0.0} {
            incr floored
            set lost [expr {$lost - $value}]
            set value 0
          }
          puts $output "$index $node $value"
        }
        dict for {node value} $coupled {
          if {![dict exists $ground $node]} {
            incr floored
            set lost [expr {$lost + $magnitude * $value}]
          }
        }
        set ground {}
        set coupled {}
      }

      switch -- $keyword {
        *C_UNIT {
          set scale [dict create FF 1e-15 PF 1e-12 NF 1e-9]
          if {![dict exists $scale [lindex $fields 2]]} {
            error "unknown capacitance unit in $source: $line"
          }
          set unit [expr {[lindex $fields 1] * [dict get $scale [lindex $fields 2]]}]
        }
        *D_NET {
          set prefix [lindex $fields 1]:
          set pins {}
        }
        *I -
        *P {
          dict set pins [lindex $fields 1] 1
        }
      }
      set section $keyword
      puts $output $line
      continue
    }
    if {$section ne "*CAP" || [llength $fields] < 3} {
      puts $output $line
      continue
    }

    # Collect the ground and coupling capacitors of a node
    if {[llength $fields] == 3} {
      lassign $fields index node value
      if {[dict exists $ground $node]} {
        dict set ground $node [list [lindex [dict get $ground $node] 0] \
          [expr {[lindex [dict get $ground $node] 1] + $value}]]
      } else {
        dict set ground $node [list $index [expr {double($value)}]]
      }
      continue
    }
    if {[llength $fields] != 4} {
      error "cannot read the capacitor $line in $source"
    }
    lassign $fields index first second value
    set node ""
    foreach candidate [list $first $second] {
      if {[string first $prefix $candidate] == 0 || [dict exists $pins $candidate]} {
        set node $candidate
        break
      }
    }
    if {$node eq ""} {
      error "coupling capacitor $line in $source has no node on its own net"
    }
    dict set coupled $node [expr {([dict exists $coupled $node] ? [dict get $coupled $node] : 0.0) + $value}]
    incr couplings
    set sum [expr {$sum + $value}]
  }
  close $input
  close $output
  if {$unit eq ""} {
    error "$source has no *C_UNIT"
  }
  return [list $couplings [expr {$sum * $unit}] $floored [expr {$lost * $unit}]]
}
set scaled_files {}
set coupling_sums {}
set floors {}
foreach factor $factors {
  if {$factor in {1.0 0.0}} {
    continue
  }
  dict for {corner path} $spef_files {
    if {[dict exists $scaled_files $factor,$path]} {
      continue
    }
    set copy [file join $work [file rootname [file tail $path]].coupling$factor.spef]
    if {$factor > 0.0} {
      progress "scaling the coupling capacitors of $path by $factor"
      lassign [scale_coupling $path $copy $factor] couplings sum
    } else {
      progress "taking $factor times the coupling of each node off its ground capacitance in $path"
      lassign [reduce_ground $path $copy $factor] couplings sum floored lost
      dict set floors $factor,$path [list $floored $lost]
      progress [format "factor %s as ground capacitance less the coupling, floored at zero at %d nodes\
        (%.3f pF lost to the floor) in %s, an approximation" $factor $floored [expr {$lost * 1e12}] $path]
    }
    progress [format "%d coupling capacitors in %s, %.3f pF" $couplings $path [expr {$sum * 1e12}]]
    if {$couplings == 0} {
      error "$path has no coupling capacitors"
    }
    dict set scaled_files $factor,$path $copy
    dict set coupling_sums $path $sum
  }
}

# Technology libraries by corner, with the tile and memory views
set platform $::env(FLOW_HOME)/platforms/asap7
set library_files {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners {*}$corners
foreach corner $corners {
  progress "reading the libraries of corner $corner"
  set kit_corner [dict get $kit_corners $corner]
  foreach vt {LVT RVT SLVT} {
    dict for {group suffix} $library_files {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  if {![dict exists $options macros]} {
    continue
  }
  set macro_libs [glob -nocomplain [file join [dict get $options macros] *_$corner.lib]]
  if {![llength $macro_libs]} {
    error "no macro Liberty for corner $corner in [dict get $options macros]"
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Netlist
progress "reading $netlist"
read_verilog $netlist
link_design [dict get $options ${level}_module]

# Parasitics at a coupling factor
proc read_parasitics {factor} {
  global spef_files scaled_files
  dict for {corner path} $spef_files {
    if {$factor in {1.0 0.0}} {
      set taken [read_spef -corner $corner -coupling_reduction_factor $factor $path]
    } else {
      set path [dict get $scaled_files $factor,$path]
      set taken [read_spef -corner $corner -coupling_reduction_factor 1.0 $path]
    }
    if {$taken eq "0"} {
      error "OpenSTA did not read $path"
    }
  }
}
progress "reading the parasitics at factor 1.0"
read_parasitics 1.0

# Constraints against the built clock tree
# The port budgets are measured once, at factor 1.0, and stay fixed through the other factors.
progress "reading $sdc_file"
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Parse an endpoint report
proc endpoint_slacks {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args -format end} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set slacks {}
  set groups 0
  foreach line [split $text \n] {
    if {[regexp {_delay/(setup|hold) group} $line]} {
      incr groups
    } elseif {[regexp {^(\S+)\s+\([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line \
        -> endpoint required arrival slack]} {
      if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
        dict set slacks $endpoint $slack
      }
    }
  }
  if {(!$groups || ![dict size $slacks]) && ![string match "*No paths found*" $text]} {
    error "cannot parse the endpoint report of report_checks $args"
  }
  return $slacks
}
proc worst_slack {args} {
  set slacks [endpoint_slacks {*}$args -group_path_count 1]
  if {![dict size $slacks]} {
    error "no timed endpoint in report_checks $args"
  }
  tcl::mathfunc::min {*}[dict values $slacks]
}
proc failing {slacks} {
  dict filter $slacks script {endpoint slack} {expr {$slack < 0.0}}
}
proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  expr {[string is double -strict $slack] ? $slack : 1e30}
}

# Collect the broadcast nets at the tile pins, back through repeaters to their spine drivers
# In the tile they start at its own ports and run through repeaters into the tile.
proc is_repeater {instance} {
  regexp {^(BUF|HB|INV|CKINV)} [get_property $instance ref_name]
}
set tiles [get_cells -quiet -filter "ref_name == [dict get $options tile_module]"]
if {$level eq "top" && ![llength $tiles]} {
  error "no [dict get $options tile_module] in $netlist"
}
if {$level eq "tile" && [llength $tiles]} {
  error "[llength $tiles] [dict get $options tile_module] instances in the tile netlist $netlist"
}
proc bus_ends {pattern} {
  global level tiles
  if {$level eq "tile"} {
    return [get_ports -quiet $pattern]
  }
  set ends {}
  foreach tile $tiles {
    lappend ends {*}[get_pins -quiet [get_full_name $tile]/$pattern]
  }
  return $ends
}

# Find the net at a tile pin, or at a port of the tile
# A port's net carries the port's name, since get_nets takes no port.
proc end_net {end} {
  global level
  if {$level eq "tile"} {
    return [get_nets -quiet [get_full_name $end]]
  }
  get_nets -quiet -of_objects $end
}
set bus_nets {}
foreach pattern [dict get $options buses] {
  foreach pin [bus_ends $pattern] {
    set upstream [expr {([get_property $pin direction] eq "input") == ($level eq "top")}]
    set queue [list [end_net $pin] 0]
    while {[llength $queue]} {
      set queue [lassign $queue net depth]
      if {![llength $net] || $net eq "NULL" || $depth >= 24} {
        continue
      }
      set name [get_full_name $net]
      if {[dict exists $bus_nets $name]} {
        continue
      }
      dict set bus_nets $name $pattern
      foreach other [get_pins -quiet -of_objects $net] {
        set instance [get_cells -quiet -of_objects $other]
        if {![llength $instance] || ![is_repeater $instance]} {
          continue
        }
        set direction [get_property $other direction]
        if {$upstream && $direction eq "output"} {
          set side input
        } elseif {!$upstream && $direction eq "input"} {
          set side output
        } else {
          continue
        }
        foreach next [get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance -filter "direction == $side"]] {
          lappend queue $next [expr {$depth + 1}]
        }
      }
    }
  }
}
if {![dict size $bus_nets]} {
  error "no net at the tile [expr {$level eq "top" ? "pins" : "ports"}] [dict get $options buses]"
}
if {$level eq "top"} {
  progress "[dict size $bus_nets] broadcast nets on [llength $tiles] tiles"
} else {
  progress "[dict size $bus_nets] broadcast nets at the tile ports"
}

# Find the driver of every net
set all_nets [get_nets *]
set setup_scene [sta::find_scene ss]
set drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL"} {
    lappend drivers $pin [get_full_name $net]
    set pin_cap([get_full_name $net]) [$net pin_capacitance $setup_scene max]
  }
}

# Take the tile's input ports as drivers too, since its broadcast nets start there
if {$level eq "tile"} {
  foreach port [get_ports -filter "direction == input"] {
    set net [end_net $port]
    if {[llength $net] && $net ne "NULL"} {
      lappend drivers $port [get_full_name $net]
      set pin_cap([get_full_name $net]) [$net pin_capacitance $setup_scene max]
    }
  }
}

# Time each factor
# 1.0 grounds the coupling as extracted, 2.0 has every neighbour switching the other way and 0.0 every neighbour
# switching the same way.
foreach factor $factors {
  progress "reading the parasitics at factor $factor"
  read_parasitics $factor

  # Report each corner
  foreach corner $corners {
    set worst_setup($factor,$corner) [worst_slack -path_delay max -scenes $corner]
    set worst_hold($factor,$corner) [worst_slack -path_delay min -scenes $corner]
    set setup($factor,$corner) [endpoint_slacks -path_delay max -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set hold($factor,$corner) [endpoint_slacks -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    progress [format "factor %s %s worst setup %.1f ps, worst hold %.1f ps, failing endpoints %d setup %d hold" \
      $factor $corner $worst_setup($factor,$corner) $worst_hold($factor,$corner) \
      [dict size [failing $setup($factor,$corner)]] [dict size [failing $hold($factor,$corner)]]]
    foreach check {setup hold} {
      set ends [lsort -real -stride 2 -index 1 [failing [set ${check}($factor,$corner)]]]
      if {[llength $ends]} {
        progress [format "factor %s %s worst %s end %s at %.1f ps" $factor $corner $check {*}[lrange $ends 0 1]]
      }
    }
  }

  # Record the wire capacitance of every net
  foreach net $all_nets {
    set wire($factor,[get_full_name $net]) [$net wire_capacitance $setup_scene max]
  }

  # Record the slack at the driver of every net
  foreach {pin name} $drivers {
    set slack_max($factor,$name) [pin_slack $pin slack_max]
    set slack_min($factor,$name) [pin_slack $pin slack_min]
  }
}

# Check that the factors took effect
# Each factor must move the wire capacitance by (factor - 1) times the coupling that the SPEF sums, plus what a
# negative factor's copy kept at the floor. OpenSTA 3.1.0 counts a negative capacitor as zero without a message,
# so a copy that it did not take as written fails here.
set coupling [dict get $coupling_sums [dict get $spef_files ss]]
foreach factor $factors {
  set total($factor) 0.0
  foreach net $all_nets {
    set total($factor) [expr {$total($factor) + $wire($factor,[get_full_name $net])}]
  }
}
set wrong {}
foreach factor $factors {
  set floor_key $factor,[dict get $spef_files ss]
  set kept [expr {[dict exists $floors $floor_key] ? [lindex [dict get $floors $floor_key] 1] : 0.0}]
  set expected [expr {$total(1.0) + ($factor - 1.0) * $coupling + $kept}]
  progress [format "factor %s wire capacitance %.3f pF, expected %.3f pF (coupling %.3f pF, floor %.3f pF)" \
    $factor [expr {$total($factor) * 1e12}] [expr {$expected * 1e12}] [expr {$coupling * 1e12}] \
    [expr {$kept * 1e12}]]
  if {$coupling <= 0.0 || abs($total($factor) - $expected) > 0.01 * $coupling} {
    lappend wrong $factor
  }
}
if {[llength $wrong]} {
  error "the coupling factors [join $wrong {, }] did not change the wire capacitance as expected"
}

# List the endpoints that fail only under coupling
proc coupling_only {nominal bound} {
  set found {}
  dict for {endpoint slack} [failing $bound] {
    if {![dict exists $nominal $endpoint] || [dict get $nominal $endpoint] >= 0.0} {
      dict set found $endpoint $slack
    }
  }
  return $found
}
puts "\nWorst slacks (ps) of $level in mode $mode"
puts [format "%-8s %12s %12s" factor "setup SS" "hold FF"]
foreach factor $factors {
  puts [format "%-8s %12.1f %12.1f" $factor $worst_setup($factor,ss) $worst_hold($factor,ff)]
}
foreach corner $corners {
  if {$corner in {ss ff}} {
    continue
  }
  foreach factor $factors {
    puts [format "%-8s %s setup %.1f hold %.1f" $factor $corner $worst_setup($factor,$corner) \
      $worst_hold($factor,$corner)]
  }
}
dict for {key floor} $floors {
  lassign [split $key ,] factor path
  puts [format "Factor %s is an approximation: ground capacitance less the coupling, floored at zero at %d nodes\
    (%.3f pF) of %s" $factor [lindex $floor 0] [expr {[lindex $floor 1] * 1e12}] $path]
}

# Judge setup at SS and hold at FF at both factors
set checks [list setup ss $upper hold ff $lower setup ss $lower hold ff $upper]
set counts {}
foreach {check corner factor} $checks {
  set only($check,$factor) [coupling_only [set ${check}(1.0,$corner)] [set ${check}($factor,$corner)]]
  lappend counts "[dict size $only($check,$factor)] $check at [string toupper $corner] at factor $factor"
}
puts "\nEndpoints failing only under coupling: [join $counts {, }]"
foreach {check corner factor} $checks {
  foreach {endpoint slack} [lsort -real -stride 2 -index 1 $only($check,$factor)] {
    puts [format "  %-5s %-5s %-70s %8.1f" $check $factor $endpoint $slack]
  }
}

# List the nets that fail only under coupling
# Slacks at a driver pin are the worst over the loaded corners.
set net_only {}
foreach key [array names slack_max 1.0,*] {
  set name [string range $key 4 end]
  if {$slack_max(1.0,$name) >= 0.0 && $slack_max($upper,$name) < 0.0} {
    lappend net_only [list setup $upper $name $slack_max($upper,$name)]
  }
  if {$slack_min(1.0,$name) >= 0.0 && $slack_min($lower,$name) < 0.0} {
    lappend net_only [list hold $lower $name $slack_min($lower,$name)]
  }
  if {$slack_max(1.0,$name) >= 0.0 && $slack_max($lower,$name) < 0.0} {
    lappend net_only [list setup $lower $name $slack_max($lower,$name)]
  }
  if {$slack_min(1.0,$name) >= 0.0 && $slack_min($upper,$name) < 0.0} {
    lappend net_only [list hold $upper $name $slack_min($upper,$name)]
  }
}
puts "Nets failing only under coupling: [llength $net_only] (setup and hold at factors $upper and $lower)"
foreach entry [lsort -real -index 3 $net_only] {
  puts [format "  %-5s %-5s %-70s %8.1f" {*}$entry]
}

# Split the wire capacitance of every net
# The coupling comes from the upper factor, since the lower one need not remove it exactly.
foreach net $all_nets {
  set name [get_full_name $net]
  set coupled($name) [expr {($wire($upper,$name) - $wire(1.0,$name)) / ($upper - 1.0)}]
}

# Rank the nets by coupling share
# Nets under 1 fF of coupling are left out, since a short stub can be all coupling and still harmless.
set shares {}
foreach net $all_nets {
  set name [get_full_name $net]
  set couple $coupled($name)
  if {$couple < 1e-15 || ![info exists pin_cap($name)]} {
    continue
  }
  lappend shares [list $name [expr {$couple / ($wire(1.0,$name) + $pin_cap($name))}]]
}
set ranked [lrange [lsort -real -decreasing -index 1 $shares] 0 [dict get $options ranked]-1]

# Measure the routed length of the listed nets
proc plain {name} {
  string map {\\ {}} $name
}
set listed {}
dict for {name pattern} $bus_nets {
  dict set listed [plain $name] 0
}
foreach entry $ranked {
  dict set listed [plain [lindex $entry 0]] 0
}
progress "measuring [dict size $listed] nets in $def_file"
set stream [open $def_file]
fconfigure $stream -buffersize 1048576
set units 0
set in_nets 0
set current ""
while {[gets $stream line] >= 0} {
  if {!$in_nets} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^NETS \d+} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set current [expr {[dict exists $listed [plain $name]] ? [plain $name] : ""}]
  }
  if {$current eq "" || ![regexp {(?:ROUTED|NEW)\s+\S+\s+(.*)$} $line -> shape]} {
    continue
  }
  set x ""
  set y ""
  set length 0
  foreach {point px py} [regexp -all -inline {\(\s+([-0-9*]+)\s+([-0-9*]+)(?:\s+-?[0-9]+)?\s+\)} $shape] {
    if {$px eq "*"} {
      set px $x
    }
    if {$py eq "*"} {
      set py $y
    }
    if {$x ne ""} {
      set length [expr {$length + abs($px - $x) + abs($py - $y)}]
    }
    set x $px
    set y $py
  }
  dict incr listed $current $length
}
close $stream
if {!$units || !$in_nets} {
  error "cannot parse the nets of $def_file"
}

# Print the listed nets
proc net_line {name} {
  global wire pin_cap slack_max listed units coupled upper
  set ground [expr {$wire(1.0,$name) - $coupled($name)}]
  set total [expr {$wire(1.0,$name) + $pin_cap($name)}]
  format "%-48s %8.1f %7.2f %7.2f %6.3f %8.1f %8.1f" $name [expr {[dict get $listed [plain $name]] / double($units)}] \
    [expr {$coupled($name) * 1e15}] [expr {$ground * 1e15}] [expr {$coupled($name) / $total}] \
    [expr {$slack_max(1.0,$name)}] [expr {$slack_max($upper,$name)}]
}
set heading [format "%-48s %8s %7s %7s %6s %8s %8s" net "um" "Cc fF" "Cg fF" share "setup1" "setup[format %g $upper]"]
if {$level eq "top"} {
  puts "\nBroadcast nets (slack in ps at factor 1.0 and $upper)"
} else {
  puts "\nBroadcast nets at the tile ports (slack in ps at factor 1.0 and $upper)"
}
foreach pattern [dict get $options buses] {
  set members [dict keys [dict filter $bus_nets value $pattern]]
  set members [lsort -dictionary [lmap name $members {expr {[info exists pin_cap($name)] ? $name : [continue]}}]]
  if {![llength $members]} {
    continue
  }
  set shares [lmap name $members {expr {$coupled($name) / ($wire(1.0,$name) + $pin_cap($name))}}]
  set lengths [lmap name $members {expr {[dict get $listed [plain $name]] / double($units)}}]
  set worst_nominal [tcl::mathfunc::min {*}[lmap name $members {set slack_max(1.0,$name)}]]
  set worst_bound [tcl::mathfunc::min {*}[lmap name $members {set slack_max($upper,$name)}]]
  puts [format "%s: %d nets, longest %.0f um, coupling share mean %.3f max %.3f, worst setup %.1f ps at 1.0, %.1f ps at %s" \
    $pattern [llength $members] [tcl::mathfunc::max {*}$lengths] \
    [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}] [tcl::mathfunc::max {*}$shares] \
    [expr {$worst_nominal}] [expr {$worst_bound}] $upper]
  set worst {}
  foreach factor $factors {
    lappend worst [format "setup %.1f hold %.1f at %s" \
      [tcl::mathfunc::min {*}[lmap name $members {set slack_max($factor,$name)}]] \
      [tcl::mathfunc::min {*}[lmap name $members {set slack_min($factor,$name)}]] $factor]
  }
  puts "  worst slack (ps) at the drivers: [join $worst {, }]"
  puts $heading
  foreach name $members {
    puts [net_line $name]
  }
}
puts "\nNets with the largest coupling share"
puts $heading
foreach entry $ranked {
  puts [net_line [lindex $entry 0]]
}
progress "done"
