# Tile abstract for one corner

# Usage: openroad -exit flow/tile/abstract.tcl with ODB, SDC, CORNER and
# ABSTRACT_DIR in the environment, and SPEF and CLOCK_TREE_BUILT=1 for a
# routed tile. Run it once a corner, because a session
# with several corners writes the slow clock-to-output into the fast view.
# The clock port's driving cell is left out of the views, so that the top
# does not count it twice.
set ::icx_tile_abstract 1
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source $::env(PROJECT_ROOT)/flow/common/timing_session.tcl

# Write the timing view
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name icx_tile_$::env(CORNER) -cell_name icx_tile \
  $::env(ABSTRACT_DIR)/icx_tile_$::env(CORNER).lib
puts "abstract: wrote icx_tile_$::env(CORNER).lib"

# Write the outline, pins and obstructions once
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/icx_tile.lef
  puts "abstract: wrote icx_tile.lef"
}
