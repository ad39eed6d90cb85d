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

# Repair the hold misses left behind a setup miss
# A scan input whose chain comes from a send register shares that
# register's output with a port path that misses setup, so the first pass
# skips it. A buffer at the scan input does not touch the port path.
if {[info exists ::env(HOLD_ALLOW_SETUP)] && $::env(HOLD_ALLOW_SETUP)} {
  repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 60 -verbose
}
detailed_placement
check_placement -verbose
global_connect
