# Tile sign-off configuration
include = "signoff/rms_tile.limits.toml"
design = "designs/rms_tile.json"

[files]
synth = "build/rms_tile/synth.v"
def = "build/rms_tile/final.def"
gds = "build/rms_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rms_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rms_tile.shift.sdc"]

# Port budgets: a spine register in the top drives every input and the tile's output register feeds a top
# register, so each side of the boundary takes 48% of the period (see the plan).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 4.8]
output_ns = [0.0, 4.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Drives the tile at its own ports, with random values on every input in stalled cycles, which the top's bench
# cannot do because the top freezes the tile's inputs during a stall.
[[extra_bench]]
top = "rms_tile_tb"
files = ["tb/rms_tile_tb.sv"]
plusargs = ["+test=stalls"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
