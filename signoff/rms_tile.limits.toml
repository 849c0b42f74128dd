# Pocono-RMS tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 1.0

# Outline, fixed at RTL freeze: the tile's cells at 54% of its core.
[[goal]]
figure = "die_area_um2"
max = 7450
