# Tile settings

# Constraints
set sdc_func constraints/rms_tile.func.sdc
set sdc_shift constraints/rms_tile.shift.sdc

# Cells
# Flops, latches, clock gates and clock buffers stay on LVT. DFFHQx4 has no scan twin. The sub-unit
# drive cells (xp) crowd the M1 pins, so only the hold buffers among them are used.
set dont_use_cells {
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL
  *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_*
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Floorplan
# Clock tree, hold buffers and repair add about 10% to the placed area before routing, so the core is
# sized for 54% at 8% over the scan netlist, which puts the placed and the routed tile on either side of it.
# The tile's aspect sets the top's: with tiles about 3% taller than wide the top comes to 1.34:1, where
# tiles 3.5% wider than tall gave 1.42:1 (scripts/arrangements.py).
set core_utilization 0.54
set placement_growth 1.08
set core_aspect 0.97
set core_margin 1.08
set site asap7sc7p5t

# Pins on the west edge, which faces the spine, listed from south to north
# The results come first and the few control, scan and clock pins last. So the north end of a stacked tile,
# which borders the mouth of a north pair's channel, carries few nets, and a north tile's results leave its
# channel next to the mouth. With the results at the north end, the global route overflowed at that mouth.
set pin_side west
set pin_layer M4
set pin_groups {
  {quad_valid quad_data*}
  {win_valid win_index* win_data*}
  {wgt_param wgt_index* wgt_data*}
  {ctl_*}
  {rst_n scan_en scan_in*}
  {clk}
  {scan_out*}
}

# Power grid
set supply_pin_layer M6
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2}

# Scan
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# Placement
set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells
# Islands of spare gates and scan flops on a square grid over the rows, for fixes in the metal layers alone.
# Each grid square that holds a row piece of at least spare_row_piece um gets one island, placed on the row
# point nearest the square's centre. Every input is tied low inside the island, and outputs stay open.
# The 2-input multiplexer is the AND-OR with the island's inverter on its select, as the kit has no mux cell.
set spare_prefix spare
set spare_island {
  INVx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AO21x1_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
  TIELOx1_ASAP7_75t_L 2
  TIEHIx1_ASAP7_75t_L 1
}
set spare_clock clk
set spare_domain_flops {}
set spare_pitch 21.5
set spare_row_piece 4.0
set spare_reach 25.0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set routing_adjustment 0.25

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30

# Timing repair
# The last repair on extracted wires also meets setup and hold under the crosstalk bound.
set crosstalk_bound 1
set setup_margin 10
set hold_margin 3

# Fill
# Each threshold voltage needs its own filler to keep the implant layers continuous.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
