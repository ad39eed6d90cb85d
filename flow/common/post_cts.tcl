# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
