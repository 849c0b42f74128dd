# Top sign-off configuration
include = "signoff/rms_top.limits.toml"
design = "designs/rms_top.json"
patience = 3

[files]
synth = "build/rms_top/synth.v"
def = "build/rms_top/final.def"
gds = "build/rms_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rms_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rms_top.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "rms_tile"
lef = "build/rms_tile/views/rms_tile.lef"
gds = "build/rms_tile/final.gds"
lib = { slow = "build/rms_tile/views/rms_tile_ss.lib", typical = "build/rms_tile/views/rms_tile_tt.lib", fast = "build/rms_tile/views/rms_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Port environment
# The neighbours drive every input through a buffer and load every output like one, scan ports included.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The tester drives and takes every port on the clock of its domain with 40% of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset passes two flops in its own domain (u_core_reset, u_ring_reset) and is applied synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers while shifting, so that the tester drives both resets as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_crossing.ring_request", "u_config.u_crossing.core_acknowledge", "u_core_reset.u_sync.second_stage"]
reason = "four-phase request and acknowledge, and the ring side's copy of the core reset, each through an rms_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_node.request_write", "u_config.u_node.request_fields"]
reason = "request fields held from the request's rise to its acknowledge, taken in the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_regs.status", "u_config.u_regs.read_data"]
reason = "response held from the core's done to its next start, taken on the ring side when the synchronized acknowledge rises"
