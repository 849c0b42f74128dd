# Tile settings with a 15 um spare reach

source flow/settings/rms_tile.tcl
set spare_reach 15.0
