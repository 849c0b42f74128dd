# Power grid

set design_input $::env(BUILD)/scan.odb
source flow/load.tcl

# A level with blocks brings its own grid and pin placement
if {[info exists pdn_scripts]} {
  foreach script $pdn_scripts {
    source $script
  }
} else {
  # Well taps and end caps
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

  # Supply nets
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$strap_m5
  add_pdn_stripe -grid core -layer M6 {*}$strap_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  pdngen
}

write_db $::env(BUILD)/pdn.odb
