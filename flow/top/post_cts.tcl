# Top after the clock tree

set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)

# Split leaves whose sinks lie far apart
source $::env(TOP_FLOW_DIR)/clock_split.tcl

# Balance the local trees, the aclk tree and the tile clock pins
# aclk and clk are timed as synchronous, so the aclk registers take the
# same target as the clk registers. Every delay buffer is an LVT one like
# the tree's own: a chain of RVT buffers on aclk, matched to clk at SS,
# reached its registers 100 ps ahead of clk at FF and called for hold
# buffers on every path between the two clocks.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
global_connect

# Repair as at every level
source $::env(COMMON_FLOW_DIR)/post_cts.tcl

# Give the trunk double spacing at single width
# The balance pass times the trunk on the placement estimate, single-width
# M5 wire. With double width as well, the routed trunk ran on M4 to M6 at
# about half that resistance, and every sink below it came 40 to 100 ps
# earlier at sign-off than the balance had set it (tile pins, slices and
# hold groups of top-route-9f50937), while the local trees at the root
# matched within 11 ps. At single width the trunk has the estimate's
# resistance, and the double spacing keeps the spine's coupling off it.
# The rule goes on after repair, because the placement estimate leaves the
# wires of a net with a non-default rule out.
create_ndr -name clock_trunk -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
set trunk_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clock_(root|middle|half|quarter|tap|pin)} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunk_nets
}
utl::info FLW 707 "clock trunk: double spacing on $trunk_nets nets"
