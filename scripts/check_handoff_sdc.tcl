# Hand-off constraints read back

# Read the arguments, each NAME=VALUE
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "argument $word is not NAME=VALUE"
  }
  dict set options $key $value
}
foreach key {sdc netlist macros reference} {
  if {![info exists options] || ![dict exists $options $key]} {
    error "usage: check_handoff_sdc.tcl sdc=SDC netlist=NETLIST macros=DIR reference=SUMMARY \[top=MODULE\] \[summary=FILE\]"
  }
  set $key [dict get $options $key]
}
set top [expr {[dict exists $options top] ? [dict get $options top] : "rms_top"}]
set summary [expr {[dict exists $options summary] ? [dict get $options summary] : "$sdc.readback.txt"}]
set check_name "handoff_sdc_[lindex [split [file tail $sdc] .] 1]"
foreach path [list $sdc $netlist $reference] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Load the corners of the summary: the kit's cells and the macros' timing views
set platform $::env(FLOW_HOME)/platforms/asap7
set library_files {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz}
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    dict for {group suffix} $library_files {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$suffix
    }
  }
  set macro_libs [glob -nocomplain [file join $macros *_$corner.lib]]
  if {![llength $macro_libs]} {
    error "no macro timing view for corner $corner in $macros"
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}
read_verilog $netlist
link_design $top

# Refuse any file that the constraints source, so that they read on their own
rename source source_refused
proc source {args} {
  error "the constraints source [lindex $args end]"
}

# Read the constraints and keep every message
puts "$check_name: reading $sdc"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
rename source {}
rename source_refused source
set problems {}
if {$failed} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp -nocase {error|warning|invalid command|unknown} $line]} {
    lappend problems $line
  }
}

# Compare the summary with that of the original constraints
if {!$failed} {
  source flow/sdc_summary.tcl
  write_sdc_summary $summary
  set expected [split [string trimright [read [set stream [open $reference]]]] "\n"]
  close $stream
  set found [split [string trimright [read [set stream [open $summary]]]] "\n"]
  close $stream
  set differences 0
  for {set i 0} {$i < max([llength $expected], [llength $found])} {incr i} {
    if {[lindex $expected $i] ne [lindex $found $i]} {
      if {[incr differences] <= 5} {
        lappend problems "summary line [expr {$i + 1}]: expected '[lindex $expected $i]', found '[lindex $found $i]'"
      }
    }
  }
  if {$differences} {
    lappend problems "$differences summary lines differ from $reference"
  }
  puts "$check_name: [llength $found] summary lines against [llength $expected] of the original"
}

# Report
foreach problem $problems {
  puts "$check_name: $problem"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "CHECK $check_name $verdict [llength $problems] 0"
if {[llength $problems]} {
  exit 1
}
