# Exchange tile, flow constraints

# Time the functional mode with the test controls free, so that one set of
# repairs serves both modes. The flow copies this file, so the functional
# file is found through the environment.
set ::icx_tile_scan_free 1
source $::env(ICX_CONSTRAINTS_DIR)/icx_tile_func.sdc
