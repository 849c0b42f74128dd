# Synthesis of one level

# Arguments
lassign $argv level out_dir threads sdc_file
set rtl_files [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $threads

# Libraries at SS, LVT first
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro [glob -nocomplain -directory $out_dir macros/*_ss.lib] {
  read_liberty $macro
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Barred cells
# Scan flops come in with the flow.
source flow/settings/$level.tcl
set_dont_use [concat $dont_use_cells SDF*]
set_tie_cells -high $tie_high -low $tie_low

# Wire estimate
set_wire_rc -signal -layers {M2 M3 M4 M5}

# Sources
read_rtl -top $level {*}$rtl_files

# Design rules
# Keep every register under its own name and polarity, so that the RTL's registers can be followed into the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_keep_hierarchy rms_clock_gate
if {[info exists kept_modules]} {
  set_keep_hierarchy {*}$kept_modules
}
if {[info exists kept_units]} {
  set_keep_hierarchy -in_place {*}$kept_units
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, also those that are always enabled, and the tie cells of the revision bits
set_dont_touch [get_cells -hierarchical -filter {ref_name == rms_clock_gate}]
set_dont_touch [get_cells -quiet -hierarchical -filter {ref_name == rms_tie_high || ref_name == rms_tie_low}]

# Module of each instance under the top
set modules {}
foreach cell [get_cells * -filter {is_hierarchical == true}] {
  dict set modules [get_full_name $cell] [get_property $cell ref_name]
}

# Build
synthesize -stages $out_dir/synth_stages
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v

# Area by instance under the top
set cells {}
set areas {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set instance [lindex [split $name /] 0]
  if {![dict exists $modules $instance]} {
    set instance "-"
  }
  dict incr cells $instance
  set area [get_property $cell area]
  if {![dict exists $areas $instance]} {
    dict set areas $instance 0.0
  }
  dict set areas $instance [expr {[dict get $areas $instance] + $area}]
}
set total 0.0
set count 0
dict for {instance area} $areas {
  set total [expr {$total + $area}]
  incr count [dict get $cells $instance]
}
set report [open $out_dir/synth_modules.tsv w]
puts $report "instance\tmodule\tcells\tarea_um2\tshare_pct"
foreach instance [lsort [dict keys $areas]] {
  set module [expr {[dict exists $modules $instance] ? [dict get $modules $instance] : $level}]
  set area [dict get $areas $instance]
  puts $report [format "%s\t%s\t%d\t%.1f\t%.1f" $instance $module [dict get $cells $instance] $area [expr {100.0 * $area / $total}]]
}
puts $report [format "total\t%s\t%d\t%.1f\t100.0" $level $count $total]
close $report
