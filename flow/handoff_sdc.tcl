# Hand-off constraints

set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(SDC_MODE)
set views $build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/sdc_summary.tcl

# Read the kit and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $build/macros/*.lef] {
  read_lef $lef
}

# Load the flow's two corners
set library_files {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    dict for {group suffix} $library_files {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  foreach macro [glob $build/macros/*_$corner.lib] {
    read_liberty -corner $corner $macro
  }
}

# Link the hand-off netlist
read_verilog $views/$level.v
link_design $level

# Read the mode's constraints on the built tree, as the views do. No parasitics are read, as in the
# views, so each port delay keeps the reference pin that the timing models were written with.
puts "$level: reading constraints/$level.$mode.sdc"
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Write them with every clock reference resolved
set written $views/$level.$mode.resolved.sdc
write_sdc -no_timestamp -digits 4 $written
puts "$level: wrote $written"

# Summarize the original for the read-back
set summary $views/$level.$mode.summary.txt
write_sdc_summary $summary
puts "$level: wrote $summary"
