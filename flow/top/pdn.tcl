# Top power grid

# Well taps and end caps
# Rows are cut 1.08 um clear of the macros and by the tiles' halos. Each row piece, also a short one in
# a macro channel, gets a tap at both ends.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and the cell straps on M5 and M6 follow the stock pitch. M7 straps carry the
# supply down from the mesh and also serve the tiles. M8 and M9 form the mesh that the bumps feed,
# and M9 is the top's supply pin layer. M7 straps every 5.4 um and 2 um mesh straps keep the top's
# static drop under 2% with eight tiles at about 24 mW each.
# The M6 offset puts the first VDD strap into the rows under the memories, between the stacks, so that the M5
# straps there get vias to it. In release 1.x, whose stacks stood on a strip of rows, an offset of 0.513 um cut
# that strap back to a 32 nm stub at the halo of the lower tiles, which took no M5 via (PDN-0110), and those
# rows were fed only along their M2 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.4
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0

# Join the core grid's layers
# V6 and V8 arrays get a wider cut pitch than pdngen chooses, which the deck's via spacing needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Line store and weight store
# Their supply pins are M4 bars, which meet the core grid's M5 straps over them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128}
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles
# Their supply pins are M6 bars, which meet the core grid's M7 straps over them.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells {rms_tile}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# Build the grid
pdngen
source [file join [file dirname [info script]] supply_rc.tcl]
