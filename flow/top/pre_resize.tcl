# Before resizing

# Spine repeaters, then the reset distribution, both kept from repair
source $::env(TOP_FLOW_DIR)/spine_repeaters.tcl
source $::env(TOP_FLOW_DIR)/reset_tree.tcl
