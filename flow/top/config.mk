# Exchange unit top flow

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = icx
export DESIGN_NICKNAME = icx
export PLATFORM = asap7

# Hardened tile and SRAMs
# The tile's ECO (make tile-eco) writes its abstract here. TILE_ABSTRACT can
# point at another folder of the same four files.
export TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/flow/icx_tile/abstract
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/icx_tile.lef $(SRAM_LEFS)
# The routed tile's GDS is merged into the top's. The SRAMs have no layout.
export TILE_GDS ?= $(PROJECT_ROOT)/build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/icx_tile_slow.lib $(SRAM_LIBS)

# Synthesis
# The tile's RTL is left out. Its Liberty cell makes it a black box, and with
# the RTL read as well the slang frontend passes the tile's local parameters
# to that cell, which stops elaboration.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/icx_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# Keep the per-tile and per-slice register copies apart (synth_keep.tcl)
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 813.8

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/icx_tile_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/icx_tile_fast.lib $(SRAM_LIBS)
export ICX_FUNC_SDC = $(PROJECT_ROOT)/constraints/icx_func.sdc
export SDC_FILE = $(PROJECT_ROOT)/constraints/icx_flow.sdc
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl

# Floorplan
# The outline, the tile row, the SRAMs and the ports are placed by script from
# the tile abstract and the SRAM views.
export TOP_FLOW_DIR
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/pre_floorplan.tcl
export SCAN_SWAP_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# The spine trunks' share of the strip's signal tracks beside the centre
# register, where the centre's own load came to 1.54 times the trunks' at
# 65% (doc/spec.rst, Top)
export ICX_SPINE_FILL ?= 0.42
# Share of M2 and M3 taken from the global router in the spine strip
# outside the centre's columns (pre_global_route.tcl): at 0.75 the spine
# kept 19.2% of its guide length on M2 and M3, against 66.5% with the stock
# adjustment (0, as in top-route-9a3347e), at the same global routing time
# (icx_g2)
export ICX_STRIP_LOW_ADJUSTMENT ?= 0.75
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# Placement
# Routability mode is off: every spine net joins pins on one line along the
# tile row, so the placer's wire density estimate piles all 1,040 nets into a
# strip a few tracks tall. It then inflated the cells elevenfold and diverged.
# The spine strip is sized for those nets instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# The top's own chains: three on clk and one on aclk. The reset entry
# registers take an outside input, so no chain ends on one.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export SCAN_STITCH_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = clk:32,33,34 aclk:35
export SCAN_AVOID_TAIL = *entry_q* *reset_n_q*
# Spine repeaters and the reset distribution are planned after global
# placement and kept from repair.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export ICX_MAX_WIRE = 100
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/report_spine.tcl

# Clock tree
# The trunk and the taps at the tile clock pins are built by script, the
# local trees by the tree builder. The balance pass then clocks the top's
# registers the tile's insertion, read from the abstract's clock tree path,
# after the latest tile pin.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export ICX_BALANCE_TARGET = tile
# A register further than this from its clock group's median (um) joins the
# group whose median is nearest: half a tile pitch, past which it lies nearer
# another tap's column than its own.
export ICX_CLOCK_FAR ?= 54
export SKIP_CTS_REPAIR_TIMING = 1
# A leaf of the tree builder whose sinks lie further apart than this (um)
# is split by place (clock_split.tcl): 98 um on one BUFx24 gave 61.3 ps of
# clock slew at TT against 60.
export ICX_LEAF_SPAN ?= 50
# Each local clock tree starts at a branch buffer beside its trunk node
# (clock_tree.tcl); 0 hangs it on the trunk net, as in top-route-9a3347e
export ICX_CLOCK_BRANCH_TAPS ?= 0
# Timing repair after the tree keeps the buffers of design repair, which
# split every wire over 100 um: removing them left long wires with slews
# over the limit (post_resize.tcl).
export SKIP_BUFFER_REMOVAL = 1
# Timing repair clones no gates: a clone of a reset tap would join the
# do-not-touch repeater net ahead of it (reset_tree.tcl).
export SKIP_GATE_CLONING = 1
export ICX_SDC_FILE = $(SDC_FILE)
export COMMON_FLOW_DIR
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export ICX_TILE_SLOW_LIB = $(TILE_ABSTRACT)/icx_tile_slow.lib
export CTS_SNAPSHOTS = 1
export HOLD_SLACK_MARGIN = 0
# Global routing repeats no repair. After the tree's repair had inserted
# 12,251 hold buffers, its hold repair on the tile inputs ran for over half
# an hour at -124 ps in the flow's two-corner view, against -60.6 ps at FF
# timed alone, without converging.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export ICX_SPINE_ROUTE_STOP ?= 1

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
