# Scan flop swap

set design_input $::env(BUILD)/floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# Replace each flop by its scan twin under the same name
# The twins have two more pins, so the master cannot be swapped in place.
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set twin_name [regsub {^DFF([HL])QNx} [$master getName] {SDF\1x}]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin_name eq [$master getName] || $twin eq "NULL"} {
    lappend left "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
if {[llength $left]} {
  error "scan: [llength $left] registers have no scan twin: [lrange $left 0 19]"
}

# Move the clock gates to LVT, with the flops and clock buffers
set moved 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICG\w+_ASAP7_75t)_(R|SL)$} $name {\1_L} lvt_name]} {
    if {![$inst swapMaster [[ord::get_db] findMaster $lvt_name]]} {
      error "scan: [$inst getName] cannot take $lvt_name"
    }
    incr moved
  }
}
puts "scan: $moved clock gates moved to LVT"

write_db $::env(BUILD)/scan.odb
