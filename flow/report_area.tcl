# Cell area by module and threshold voltage

# Count every placed cell but fill and taps, under the first level of the instance path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_by_instance {}
set cells_by_instance {}
set cells_by_vt {}
set total_area 0.0
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set path [split [string map {\\ {}} [$inst getName]] /]
  set instance [expr {[llength $path] > 1 ? [lindex $path 0] : "-"}]
  dict incr cells_by_instance $instance
  if {![dict exists $area_by_instance $instance]} {
    dict set area_by_instance $instance 0.0
  }
  dict set area_by_instance $instance [expr {[dict get $area_by_instance $instance] + $area}]
  regexp {_(L|R|SL)$} [$master getName] -> vt
  dict incr cells_by_vt $vt
  set total_area [expr {$total_area + $area}]
  incr total_cells
}

# Write the table
set report [open $area_report w]
puts $report "instance\tcells\tarea_um2\tshare_pct"
foreach instance [lsort -dictionary [dict keys $area_by_instance]] {
  set area [dict get $area_by_instance $instance]
  puts $report [format "%s\t%d\t%.1f\t%.1f" $instance [dict get $cells_by_instance $instance] $area [expr {100.0 * $area / $total_area}]]
}
puts $report [format "total\t%d\t%.1f\t100.0" $total_cells $total_area]
close $report
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "area: %d cells, %.1f um2, %.1f%% of the core" $total_cells $total_area [expr {100.0 * $total_area / $core_area}]]
foreach vt {L R SL} {
  set count [expr {[dict exists $cells_by_vt $vt] ? [dict get $cells_by_vt $vt] : 0}]
  puts [format "area: %s %d cells, %.1f%%" ${vt}VT $count [expr {100.0 * $count / $total_cells}]]
}
