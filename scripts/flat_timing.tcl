# Flat timing across the hierarchy

# Read the arguments, each NAME=VALUE
set options [dict create top_module rms_top tile_module rms_tile mode func corner ss]
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "argument $word is not NAME=VALUE"
  }
  dict set options $key $value
}
foreach key {top tile sdc macros spef} {
  if {![dict exists $options $key]} {
    error "usage: flat_timing.tcl top=NETLIST tile=NETLIST sdc=SDC macros=DIR spef=STITCHED_SPEF\
      \[mode=NAME\] \[corner=ss|ff\]"
  }
}

# Load one corner a session, since a second corner's delays leak into the first one's clock latencies
set corner [dict get $options corner]
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} {
  error "corner $corner is none of [dict keys $kit_corners]"
}
set corners [list $corner [dict get $kit_corners $corner]]
set mode [dict get $options mode]
set check_name flat_timing_${mode}_$corner
proc input_file {key} {
  global options
  if {![dict exists $options $key]} {
    error "no $key given"
  }
  set path [dict get $options $key]
  if {![file readable $path]} {
    error "cannot read $path ($key)"
  }
  return $path
}

# Technology, cells and memories
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [glob -nocomplain [file join [dict get $options macros] fakeram*.lef]]
if {![llength $macro_lefs]} {
  error "no memory LEF in [dict get $options macros]"
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Libraries by corner
set library_files {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners {*}[dict keys $corners]
dict for {corner kit_corner} $corners {
  foreach vt {LVT RVT SLVT} {
    dict for {group suffix} $library_files {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  set macro_libs [glob -nocomplain [file join [dict get $options macros] fakeram*_$corner.lib]]
  if {![llength $macro_libs]} {
    error "no memory Liberty for corner $corner in [dict get $options macros]"
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

# Netlists of both levels, flattened at the top
read_verilog [input_file tile]
read_verilog [input_file top]
link_design [dict get $options top_module]

# Find the tile copies in the top netlist
set tiles {}
set stream [open [input_file top]]
while {[gets $stream line] >= 0} {
  if {[regexp "^\\s*[dict get $options tile_module]\\s+(\\S+)\\s*\\(" $line -> name]} {
    lappend tiles [string trimleft $name \\]
  }
}
close $stream
if {![llength $tiles]} {
  error "no [dict get $options tile_module] in [dict get $options top]"
}
puts "$check_name: [llength $tiles] tile copies: [lsort -dictionary $tiles]"

# Parasitics of both levels, stitched at the tile pins
# Each tile copy's port nets and the top nets that meet them form one network in this file. Read apart, the last
# file read replaces the other level's part of every boundary net.
proc read_parasitics {} {
  read_spef [input_file spef]
}
read_parasitics

# Constraints against the built clock tree
# Read the parasitics again after the constraints, whose loads are timed wrongly until then.
set ::clock_tree_built 1
read_sdc [input_file sdc]
set_propagated_clock [all_clocks]
read_parasitics

# Count the drivers that the parasitics missed
# An output left open, such as a spare cell's, or one whose net has no load, has no parasitics and is not counted.
sta::redirect_string_begin
set failed [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$failed} {
  error $message
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no parasitic annotation report"
}
set open_outputs 0
set missed {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "unannotated driver $name is not a pin of the design"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_outputs
  } else {
    lappend missed $name
  }
}
if {$open_outputs + [llength $missed] != $unannotated} {
  error "read [expr {$open_outputs + [llength $missed]}] of $unannotated unannotated drivers"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
puts "$check_name: $unannotated of $drivers driver pins without parasitics, $open_outputs of them open or without loads"
if {[llength $missed]} {
  error "parasitics miss [llength $missed] connected drivers, such as [lindex $missed 0]"
}

# Report each corner
set worst inf
foreach corner [dict keys $corners] {
  foreach {kind label} {max setup min hold} {
    set slack [sta::worst_slack -$kind -corner $corner]
    puts [format "%s: %s %s worst slack %.1f ps" $check_name $corner $label $slack]
    report_checks -path_delay $kind -corner $corner -format end -group_path_count 3
    set worst [expr {min($worst, $slack)}]
  }
}

# Judge
set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.1fps 0ps" $check_name $verdict $worst]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
