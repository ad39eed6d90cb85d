# icx_tile: one exchange tile, hardened once and placed eight times
kind = "block"
kit = "asap7"

# twice the tile's planned 20,000 cells
cells = 40000

[limits]
# 3% at 1.25x full load is 2.4% at full load: 0.4 for the tile, 2.0 for the top
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.024]

# the 2:1 outline at 52% starting utilization: 95.58 x 47.79 um
[[goal]]
figure = "die_area_um2"
max = 4568.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01
