# Exchange unit, flow constraints

# Time the functional mode with scan_mode free, so that the test-mode paths
# are repaired as well. The flow copies this file before reading it, so the
# functional constraints are found through ICX_FUNC_SDC.
set ::icx_scan_free 1
source $::env(ICX_FUNC_SDC)

# Leave scan enable untimed
# Functional use holds scan_en low. The shift constraints hold the scan
# flops' SE pins high and time scan_en's paths into the clock-gate test
# enables at the 10 ns shift clock; its paths to the flops' SE pins are timed
# in no mode. Left timed here, they drew repair at the core period. A false
# path rather than a constant keeps the scan inputs timed, so that shift
# paths get hold repair.
set_false_path -from [get_ports scan_en]
