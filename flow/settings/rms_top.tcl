# Top settings

# Constraints
set sdc_func constraints/rms_top.func.sdc
set sdc_shift constraints/rms_top.shift.sdc

# Cells
# As in the tile: flops, latches, clock gates and clock buffers stay on LVT, DFFHQx4 has no scan twin,
# and of the sub-unit drive cells only the hold buffers are used.
set dont_use_cells {
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_R *SDF*_ASAP7_75t_SL
  *DHL*_ASAP7_75t_R *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_R *DLL*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DFFHQx4_* DFFLQx4_*
  *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Synthesis
# The reset and crossing synchronizers keep their borders, so that synthesis does not merge the reset
# bypass mux into the reset logic behind it, and each first stage feeds only its second stage. The tie cells of
# the revision bits keep theirs, so that their constants are not folded into the read multiplexer.
set kept_modules {rms_reset_sync rms_sync rms_tie_high rms_tie_low}

# The top's units keep their borders and ports as written, and nothing is optimized across them, so that a
# later fix inside one unit changes only that unit's cells.
set kept_units {
  rms_config rms_input_unpacker rms_line_store rms_window rms_sequencer rms_weight_store rms_spine
  rms_output_collector
}

# Floorplan
# The outline, the blocks and their halos follow from the tile's abstract.
# The tie cells of the revision bits are held, so that no repair merges or moves them.
set held_cells {u_config/u_regs/g_revision*/u_cell}
set floorplan_script flow/top/floorplan.tcl

# Power grid and pins
# The pins go in after the grid, so that the stream pins keep clear of its straps, and after the scan
# swap, so that the stream port registers are found as the scan flops that replace them.
set pdn_scripts {flow/top/pdn.tcl flow/top/pins.tcl flow/top/broadcast.tcl}
set grid_rc_script flow/top/supply_rc.tcl

# Scan
# Chains 0 to 7 take the top's core flops and go on through the tiles' chains, as the RTL connects them.
# Chain 8 takes the ring clock's flops.
set scan_chains 9
set scan_chain_clocks {clk clk clk clk clk clk clk clk ring_clk}
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells
# Islands of spare gates and scan flops on a square grid over the rows of the logic region, for fixes in the metal layers alone.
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
# The ring clock's domain gets two spare flops of its own beside its registers, on its own chain.
set spare_domain_flops {ring_clk 2}
set spare_pitch 21.5
set spare_row_piece 4.0
set spare_reach 25.0
# The grid keeps release 1.4's squares against the blocks, which all moved down by its south strip of 6.48 um.
# Laid from the new core corner, a square's centre fell on a broadcast fence, its island moved 6.8 um off the
# centre, and a register stood 25.5 um from the nearest island.
set spare_grid_origin {0 -6.48}

# Crosstalk
# The crosstalk screen of the routed top (scripts/crosstalk_screen.tcl) failed setup at SS at these registers, and
# only there, with every neighbour taken to switch against them. Their nets, three gates deep, are spaced.
set crosstalk_endpoints {
  u_window/win_data* u_window/live_pixels* u_window/read_valid* u_window/g_row*/u_icg
  u_line_store/live_word* u_line_store/read_page* u_line_store/macro_write_data* u_line_store/u_stage/g_entry*/u_icg
  u_collector/u_fifo/g_entry*.data* u_collector/m_axis_tdata*
  u_unpacker/state* u_unpacker/last_line*
}
set crosstalk_depth 3

# Routing
# Over a tile the top has only M7. The router's checker still needs M1 for the pins.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set routing_adjustment 0.25

# Clock tree
# The SRAMs leave the clock net while the tree is built and then hang on the nearest leaf of the register
# tree, so that they are clocked with the flops around them. The tiles stay on the tree, which balances
# their clock pins with the insertion delay of their timing views.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set clock_detached_masters {fakeram7_2048x39 fakeram_256x128}
# The memories, or their gates, take their clock four tree levels above the leaves, which puts a memory's clock pin
# ahead of the flops around it at FF and meets its 50 ps input hold without hold buffers. A gate is sized up to
# drive the memory's clock pin.
set clock_macro_lead 4
set clock_macro_gate ICGx4_ASAP7_75t_L

# Timing repair
# The last repair on extracted wires also meets setup and hold under the crosstalk bound.
set crosstalk_bound 1
set setup_margin 10
set hold_margin 3

# Fill
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Supply feed points for sign-off
set finish_scripts {flow/top/power_sources.tcl}
set power_sources_file build/rms_top/power_sources.toml
