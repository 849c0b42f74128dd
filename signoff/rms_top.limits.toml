# Pocono-RMS top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram7_2048x39 = 3.0, fakeram_256x128 = 2.0 }

[[goal]]
figure = "quad_cycles_at_16_lanes"
value = "bench_quad_cycles * bench_mac_lanes / 16"
max = 8.0

# Outline, fixed at RTL freeze: about 4:3 and wider than tall, with the top's own cells at 52% of its
# logic region and the tiles at 54% of theirs. From release 2.0 on it is sized to release 1.4's cells
# (6,232 um2 in the logic region, tiles unchanged), which need about 2,600 um2 less than release 1.x.
[[goal]]
figure = "die_area_um2"
max = 96000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.27
max = 1.40
