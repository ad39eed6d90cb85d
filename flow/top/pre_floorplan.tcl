# Before the floorplan

# Set the outline from the tile and SRAM views
source $::env(TOP_FLOW_DIR)/outline.tcl

# Swap the flops for scan flops
source $::env(SCAN_SWAP_TCL)
