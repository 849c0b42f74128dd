# Register file area share

lassign $argv def_file netlist_file module
set extra_lefs [lrange $argv 3 end]
set limit 40.0
source [file join [file dirname [info script]] layout.tcl]

# Find the register file instance in the netlist
if {$module eq ""} {
  error "usage: rf_share.tcl DEF NETLIST MODULE \[LEF ...\]"
}
set stream [open $netlist_file]
set instances {}
while {[gets $stream line] >= 0} {
  if {[regexp "^\\s*[string map {. \\.} $module]\\s+(\\S+)\\s*\\(" $line -> name]} {
    lappend instances [string trimleft $name \\]
  }
}
close $stream
if {[llength $instances] != 1} {
  error "expected one instance of $module in $netlist_file, found [llength $instances]\
    (a flattened netlist loses it)"
}
set prefix "[lindex $instances 0]/"
puts "rf_share: register file instance $prefix in $netlist_file"

# Sum the placed standard cell area
set block [load_def $def_file $extra_lefs]
set total 0.0
set share 0.0
set cells 0
set members 0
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
  set area [instance_area $inst]
  set total [expr {$total + $area}]
  incr cells
  if {[string first $prefix [plain_name $inst]] == 0} {
    set share [expr {$share + $area}]
    incr members
  }
}
if {$unplaced} {
  error "$unplaced standard cells are not placed"
}
if {$members == 0} {
  error "no placed cell lies under $prefix"
}
puts [format "rf_share: %d of %d cells, %.1f of %.1f um2 (fill, taps and decaps left out)" \
  $members $cells $share $total]

# Judge
set percent [expr {100.0 * $share / $total}]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK rf_share %s %.1f%% %.0f%%" $verdict $percent $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
