# Utilization of a tile or the top

lassign $argv def_file
set extra_lefs [lrange $argv 1 end]
source [file join [file dirname [info script]] layout.tcl]

# Targets from the specification
# A placed design may drift from its floorplan target by the tolerance, as repair adds buffers. The tile may not
# lie above its target, since it is paid for eight times.
set targets {rms_tile 54.0 rms_top 52.0}
set tolerance 3.0
set ceilings {rms_tile 54.0}
set widest_channel 10.0
set macro_keepout 1.08

# Define
puts "utilization: definition: placed standard cells without fill, taps and decaps, over the core area in a\
  level without blocks, or over the logic region in a level with blocks. The logic region is the core area less\
  the tiles with their halos, the memories grown by their halos (or by [format %.2f $macro_keepout] um where\
  they have none) and the channels of up to [format %.1f $widest_channel] um between facing tiles."

# Load
if {$def_file eq ""} {
  error "usage: utilization.tcl DEF \[LEF ...\]"
}
set block [load_def $def_file $extra_lefs]
set design [$block getName]
if {![dict exists $targets $design]} {
  error "no utilization target for design $design"
}
set target [dict get $targets $design]
set check_name utilization_[string map {rms_ ""} $design]

# Measure
set result [level_utilization $block $macro_keepout $widest_channel]
if {[dict get $result tiles] + [dict get $result memories] == 0} {
  puts "$check_name: no blocks, so over the core area"
} else {
  puts [format "$check_name: logic region of a %.1f um2 core with %d tiles, %d memories and %d channel pieces" \
    [dict get $result core_area] [dict get $result tiles] [dict get $result memories] [dict get $result channels]]
}
set percent [dict get $result percent]
puts [format "$check_name: %d cells of %.1f um2 in %.1f um2" [dict get $result cells] \
  [dict get $result cell_area] [dict get $result region_area]]

# Judge
if {[dict exists $ceilings $design]} {
  set ceiling [dict get $ceilings $design]
  set verdict [expr {$percent >= $target - $tolerance && $percent <= $ceiling ? "PASS" : "FAIL"}]
  puts [format "CHECK %s %s %.1f%% %.1f%%-%.0f..%.1f%%" $check_name $verdict $percent $target $tolerance $ceiling]
} else {
  set verdict [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "CHECK %s %s %.1f%% %.0f%%+-%.0f" $check_name $verdict $percent $target $tolerance]
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
