# Constraint summary

# Write what a mode's constraints do to the loaded design: its clocks, the case values of the test
# ports, the external delays and timing of sample ports, and the worst endpoints of each path group.
# The timer's own messages are left out, because openroad and sta print them differently.
proc write_report {stream args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  foreach line [split $text "\n"] {
    if {![regexp {^(\[(WARNING|INFO) |Warning [0-9]+: )} $line]} {
      puts $stream $line
    }
  }
}

# One or two ports of each interface and the resets
set summary_ports {
  s_axis_tvalid s_axis_tdata[0] s_axis_tready m_axis_tready m_axis_tvalid m_axis_tdata[95]
  ring_in_valid ring_out_data[0] scan_in[0] scan_in[8] scan_out[8] rst_n ring_rst_n
}

proc write_sdc_summary {file} {
  global summary_ports
  set stream [open $file w]

  # Clocks
  write_report $stream report_clock_properties

  # Case analysis
  foreach name {scan_en test_mode} {
    set pin [sta::get_port_pin_error port [get_ports $name]]
    puts $stream "case $name [sta::pin_case_logic_value $pin]"
  }

  # Sample ports, through both edges of their timing
  foreach name $summary_ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set side -from
    } else {
      set side -to
    }
    foreach delay {max min} {
      write_report $stream report_checks $side $port -path_delay $delay -digits 2
    }
  }

  # Worst endpoints
  foreach delay {max min} {
    write_report $stream report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 2
  }
  write_report $stream check_setup -verbose
  close $stream
}
