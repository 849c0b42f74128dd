# Synthesized netlist as a table

set design_input $::env(STAGE_INPUT)
source flow/load.tcl
set block [ord::get_db_block]

# Write every cell with its master and nets, and every port with its net
set table [open $::env(STAGE_OUTPUT) w]
set cells 0
foreach inst [$block getInsts] {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      lappend pins [[$pin getMTerm] getName] [$net getName]
    }
  }
  puts $table [list cell [$inst getName] [[$inst getMaster] getName] $pins]
  incr cells
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL"} {
    puts $table [list port [$port getName] [$net getName]]
  }
}
close $table
puts "netlist: $cells cells written"
