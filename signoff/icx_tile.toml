include = "signoff/icx_tile.limits.toml"
design = "designs/icx_tile.json"

# Flow folder of the tile, which -D work=NAME points at a copy
[vars]
work = "icx_tile"

# Layout flow results (make tile, then make tile-eco)
[files]
synth = "build/flow/$work/results/asap7/icx_tile/base/1_2_yosys.v"
odb = "build/flow/$work/results/asap7/icx_tile/eco/6_final.odb"
gds = "build/flow/$work/results/asap7/icx_tile/eco/6_final.gds"

# Tile 0 in the top's full-load window
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/icx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icx_tile_shift.sdc"]

# Port budgets from the specification (Floorplan and clocking, Port budgets);
# the spine's two cycles replace the plan's one-cycle spine budgets
[[timing.port]]
name = ["spine_in_*"]
modes = ["func"]
input_ns = [0.060, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["spine_out_*"]
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clu_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["srf_rd_in_*", "srf_wr_out_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["srf_rd_out_*", "srf_wr_in_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["spine_in_*"]
modes = ["shift"]
input_ns = [0.060, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The test-mode input has no logic to drive in the tile
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is part of the tile's test port; the tile has no reset bypass or other test-mode logic, so nothing reads it"

# Scan is added in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"
