# Top after the clock tree

set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)

# Balance the branches, the aclk tree and the tile clock pins
# aclk and clk are timed as synchronous, so the aclk registers take the
# same target as the clk registers. Every delay buffer is an LVT one like
# the tree's own: a chain of RVT buffers on aclk, matched to clk at SS,
# reached its registers 100 ps ahead of clk at FF and called for hold
# buffers on every path between the two clocks.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
global_connect

# Repair as at every level
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
