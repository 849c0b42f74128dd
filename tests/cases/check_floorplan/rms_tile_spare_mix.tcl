# Tile settings with a third spare NAND

source flow/settings/rms_tile.tcl
dict set spare_island NAND2x1_ASAP7_75t_L 3
