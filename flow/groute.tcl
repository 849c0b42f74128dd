# Global route

set design_input $::env(BUILD)/cts.odb
set ::clock_tree_built 1
source flow/load.tcl

# Space the nets of paths that only crosstalk could fail
# The crosstalk screen of the routed top failed setup at these registers only with every neighbour switching
# against them. Their data nets, up to crosstalk_depth gates back from the register, get double spacing on every
# layer, which takes most of their coupling away.
if {[info exists crosstalk_endpoints]} {
  set block [ord::get_db_block]
  create_ndr -name crosstalk_spacing -spacing *2
  set spaced [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    foreach pattern $crosstalk_endpoints {
      if {[string match $pattern [$inst getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {D ENA} && [$pin getNet] ne "NULL"} {
            lappend frontier [$pin getNet]
          }
        }
      }
    }
  }
  for {set depth 0} {$depth < $crosstalk_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $spaced [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set spaced [$net getName] 1
      foreach pin [$net getITerms] {
        set driver [$pin getInst]
        if {[$pin isOutputSignal] && ![[$driver getMaster] isSequential] && [[$driver getMaster] getType] eq "CORE"} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  foreach name [dict keys $spaced] {
    assign_ndr -ndr crosstalk_spacing -net $name
  }
  puts "groute: [dict size $spaced] nets spaced against crosstalk"

  # Space the clock nets too, since a clock edge that a neighbour delays moves every path that it launches or captures
  assign_ndr -ndr crosstalk_spacing -all_clocks
}

# Route on the gcell grid
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $::env(BUILD)/groute_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/groute_congestion_final.rpt -verbose
write_guides $::env(BUILD)/groute.guide
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/groute.odb
