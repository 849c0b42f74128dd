# SLVT share and SLVT-free clock cells

lassign $argv def_file
set extra_lefs [lrange $argv 1 end]
set limit 25.0
source [file join [file dirname [info script]] layout.tcl]

if {$def_file eq ""} {
  error "usage: slvt_share.tcl DEF \[LEF ...\]"
}
set block [load_def $def_file $extra_lefs]

# Count the placed standard cells by threshold voltage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_block $master] || [is_physical $master] || ![$inst isPlaced]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "no placed standard cell"
}
puts "slvt_share: $slvt of $cells placed cells are SLVT"

# Collect the clock cells from every clock pin back to the ports
proc clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}]
}
set clock_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    dict set clock_cells [$inst getName] $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[is_block [$driver getMaster]]} {
      continue
    }
    dict set clock_cells [$driver getName] $driver
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }

    # Follow a clock gate's clock pin and a buffer's or inverter's input, and stop at other logic
    foreach input $inputs {
      if {[llength $inputs] == 1 || ([[$driver getMaster] isSequential] && [clock_pin $input])} {
        lappend pending [$input getNet]
      }
    }
  }
}

# Find SLVT among flops, clock gates and clock tree cells
set bad {}
dict for {name inst} $clock_cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    lappend bad "[plain_name $inst] ([[$inst getMaster] getName])"
  }
}
puts "slvt_share: [dict size $clock_cells] flops, clock gates and clock tree cells, [llength $bad] of them SLVT"
foreach entry [lrange $bad 0 9] {
  puts "slvt_share: SLVT clock cell $entry"
}

# Judge
set percent [expr {100.0 * $slvt / $cells}]
set verdict [expr {$percent <= $limit && [llength $bad] == 0 ? "PASS" : "FAIL"}]
puts [format "CHECK slvt_share %s %.1f%% %.0f%%" $verdict $percent $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
