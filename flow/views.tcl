# Hand-off views, one corner a session

# Load one corner only, so that each view gets its own clock-to-output
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner [string toupper $view_corner]]
source flow/load.tcl
read_db $build/final.odb
set views $build/views
file mkdir $views

# Read the constraints without driving cells, in functional mode
set ::clock_tree_built 1
read_sdc $views/$level.views.sdc
set_propagated_clock [all_clocks]

# Read the extracted wires and write the timing model
read_spef $build/final.spef
write_timing_model -library_name ${level}_$view_corner -corner $view_corner $views/${level}_$view_corner.lib

# Write the corner-free views with the slow corner
if {$view_corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $build/final.spef $views/$level.spef
  write_verilog -remove_cells $fill_cells $views/$level.v
}
