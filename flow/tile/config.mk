# Exchange tile flow

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = icx_tile
export DESIGN_NICKNAME = icx_tile
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/icx_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/icx_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
# The RTL sets the FIFO depth. A depth given on the command line overrides
# it for a trial synthesis.
ifdef FIFO_DEPTH
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
endif
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/icx_tile_flow.sdc
export ICX_SDC_FILE = $(SDC_FILE)
export ICX_CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints
export LAYER_PARASITICS_FILE = $(COMMON_FLOW_DIR)/set_rc.tcl

# Floorplan
# The outline is a 2:1 rectangle sized for 52% utilization of the scanned
# cell area. The core is inset by two rows so that the edge pins stay clear
# of the grid.
export TILE_WIDTH ?= 95.58
export TILE_HEIGHT ?= 47.79
export TILE_MARGIN = 0.54
export DIE_AREA = 0 0 $(TILE_WIDTH) $(TILE_HEIGHT)
export CORE_AREA = $(TILE_MARGIN) $(TILE_MARGIN) \
                   $(shell echo "$(TILE_WIDTH) - $(TILE_MARGIN)" | bc) \
                   $(shell echo "$(TILE_HEIGHT) - $(TILE_MARGIN)" | bc)
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export FOOTPRINT_TCL = $(TILE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
# The datapath is left to the placer. Held in bit-slice bands, the FIFO and
# the spine capture stacked each bit's registers in a column 0.74 um wide,
# and global routing overflowed on M3 and M5 over both bands.
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl
export SCAN_STITCH_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk:0,1,2,3
export PLACE_DENSITY = 0.55
export POST_RESIZE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# Clock tree
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
# Each FIFO entry and capture slice has its own gated tree across the tile,
# so the clock nets get no double-spacing rule.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
# Hold is repaired after the tree, where the buffer cap can be raised: left
# to global routing, 5,031 endpoints ran its repair out of buffers at 3,264
# (RSZ-0060). Most are SRF lane and port registers whose gated branches sit
# about 30 ps after the mean arrival at FF.
export HOLD_SLACK_MARGIN = 0
export HOLD_ALLOW_SETUP = 1

# Hold margin at global routing
# Sign-off of the routed tile left 262 endpoints 5.0 ps short of hold at FF
# (run signoff-tile-cd1ef24), where its fast corner takes minimum RC.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/post_grt_hold.tcl
export GRT_HOLD_MARGIN = 6
