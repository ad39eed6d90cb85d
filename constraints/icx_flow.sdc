# Exchange unit, flow constraints

# Time the functional mode with scan_mode free, so that the test-mode paths
# are repaired as well. The flow copies this file before reading it, so the
# functional constraints are found through ICX_FUNC_SDC.
set ::icx_scan_free 1
source $::env(ICX_FUNC_SDC)

# Hold scan enable low
# In functional use scan_en is tied low, and in shift it is high with a
# 10 ns clock, so its paths into the clock-gate test enables are timed by the
# shift constraints only. Left free here, they were timed at the core period.
set_case_analysis 0 [get_ports scan_en]
