# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(ICX_SDC_FILE)
estimate_parasitics -placement

# Repair and legalize
# Every scan input and every tile input with a zero minimum delay needs hold
# buffers, which pass the default cap of a fifth of the instance count.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
global_connect
