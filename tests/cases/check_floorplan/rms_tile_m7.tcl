# Tile settings routed up to M7

source flow/settings/rms_tile.tcl
set signal_layers M2-M7
set top_routing_layer M7
