# Tile settings with a 30 um spare grid

source flow/settings/rms_tile.tcl
set spare_pitch 30.0
