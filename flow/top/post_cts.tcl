# Top after the clock tree

set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)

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

# Give the trunk double width and spacing
# The rule goes on after repair, because the placement estimate leaves the
# wires of a net with a non-default rule out, and the balance pass would
# then see the trunk without its wires.
create_ndr -name clock_trunk -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
set trunk_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^clock_(root|middle|half|quarter|tap|pin)} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunk_nets
}
utl::info FLW 707 "clock trunk: double width and spacing on $trunk_nets nets"
