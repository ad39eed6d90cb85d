# Exchange tile, flow constraints

# Time the functional mode with the test controls free, so that one set of
# repairs serves both modes. The flow copies this file, so the functional
# file is found through the environment.
set ::icx_tile_scan_free 1
source $::env(ICX_CONSTRAINTS_DIR)/icx_tile_func.sdc

# Leave scan enable untimed
# Scan enable is held low in functional use and timed against the 10 ns
# shift clock by the shift constraints. At the core period its fanout to every
# clock-gate test enable only draws repair that neither mode needs, while the
# scan inputs stay timed so that shift paths get hold repair.
set_false_path -from [get_ports scan_en]
