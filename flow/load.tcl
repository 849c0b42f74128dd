# Design loading

# Settings
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/$level.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob -nocomplain $build/macros/*.lef] {
  read_lef $lef
}

# Libraries by corner
# Setup is repaired at SS and hold at SS and FF; a view session names its one corner.
if {![info exists corners]} {
  set corners {ss SS ff FF}
}
define_corners {*}[dict keys $corners]
set library_files {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
dict for {corner kit_corner} $corners {
  foreach vt {LVT RVT SLVT} {
    dict for {group suffix} $library_files {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  foreach macro [glob -nocomplain $build/macros/*_[string tolower $kit_corner].lib] {
    read_liberty -corner $corner $macro
  }
}

# Database
if {[info exists design_input]} {
  if {[string match *.v $design_input]} {
    read_verilog $design_input
    link_design $level
  } else {
    read_db $design_input
  }
}

# Repair parts of the router
if {[info exists design_input]} {
  source tools/layout_parts.tcl
}

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Constraints
# Leave scan_en free in the flow, so that the scan paths are repaired for hold too. Once the tree is
# built (::clock_tree_built), the port budgets count from its mean arrival.
proc read_constraints {} {
  global sdc_func scan_enable
  read_sdc $sdc_func
  unset_case_analysis [get_ports $scan_enable]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {[info exists design_input]} {
  read_constraints
}

# Cells in use
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells $hold_cells]

# Wires
source $platform/setRC.tcl
if {[info exists grid_rc_script]} {
  source $grid_rc_script
}
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists design_input] && ![string match *.v $design_input]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
