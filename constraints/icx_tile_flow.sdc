# Exchange tile, flow constraints

# Time the functional mode with the test controls free, so that one set of
# repairs serves both modes. The flow copies this file, so the functional
# file is found through the environment.
set ::icx_tile_scan_free 1
source $::env(ICX_CONSTRAINTS_DIR)/icx_tile_func.sdc

# Leave scan enable untimed
# Functional use holds scan enable low. The shift constraints hold the scan
# flops' SE pins high and time scan enable's paths into the clock-gate test
# enables at the 10 ns shift clock; its paths to the flops' SE pins are timed
# in no mode. At the core period its fanout only draws repair that neither
# mode needs, while the scan inputs stay timed so that shift paths get hold
# repair.
set_false_path -from [get_ports scan_en]
