include = ["signoff/icx.limits.toml", "signoff/icx.sources.toml"]
design = "design.json"
patience = 3

# aclk is clk divided by two with aligned rising edges (specification,
# Clocks), so paths between them are timed as synchronous
related_clocks = [["aclk", "clk"]]

# The top's layout variant: base, or eco once make top-eco has routed clean
[vars]
variant = "base"

# Layout flow results (make top, then make top-eco)
[files]
synth = "build/flow/icx/results/asap7/icx/base/1_2_yosys.v"
odb = "build/flow/icx/results/asap7/icx/$variant/6_final.odb"
gds = "build/flow/icx/results/asap7/icx/$variant/6_final.gds"

# Platform SRAMs, simulated with the project's own models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["model/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["model/sram/fakeram7_256x32.sv"]

# Full-load window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Modes, each with its own SDC
[[mode]]
name = "func"
sdc = ["constraints/icx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icx_shift.sdc"]

# Register port inputs that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words at word addresses, so the two low address bits select nothing, and the interface document states that s_axi_awprot and s_axi_arprot are ignored"

# Scan is added in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"

# The hardened tile after its ECO, from its abstract (scripts/tile_eco.sh)
[[macro]]
name = "icx_tile"
lef = "build/flow/icx_tile/abstract/icx_tile.lef"
gds = "build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.gds"
lib = { slow = "build/flow/icx_tile/abstract/icx_tile_slow.lib", typical = "build/flow/icx_tile/abstract/icx_tile_typical.lib", fast = "build/flow/icx_tile/abstract/icx_tile_fast.lib" }
