# Supply feed points of the top

# Write the sign-off power sources for the SoC's bumps, which feed the top's M9 straps. Each rail has a
# bump every 50 um in both directions, VSS offset from VDD by half a pitch, and each bump's 16 um pad
# feeds every strap of its rail that passes under it, at the pad's centre line.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bump_pitch 50.0
set pad_size 16.0
set bump_offsets {VDD 25.0 VSS 50.0}

set lines {}
dict for {net_name offset} $bump_offsets {
  # Find the centre lines of the net's M9 straps
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]

  # Feed each strap under each pad
  set points {}
  for {set x $offset} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        if {abs($strap - $x) <= $pad_size / 2} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $net_name lies under a bump pad"
  }
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
  puts "power sources: [llength $points] points on $net_name"
}

set output [open $power_sources_file w]
puts $output [join $lines "\n"]
close $output
