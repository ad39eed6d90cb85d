# Exchange unit build and checks

SHELL := /bin/bash
JOBS ?= 6
TILE_WORK := build/flow/icx_tile
TOP_WORK := build/flow/icx
TILE_RESULTS := $(TILE_WORK)/results/asap7/icx_tile
TOP_RESULTS := $(TOP_WORK)/results/asap7/icx
# The top's layout variant that sign-off and the checks read: base, or eco
# once make top-eco has routed clean
TOP_VARIANT ?= base

.PHONY: help lock bench bench-tile mutants mutants-tile model \
        tile-synth tile-place tile-ci top-synth top-place \
        early-tile early-top ci clean tile tile-abstract tile-eco top \
        signoff-tile signoff-top own-checks signoff bump-sources handoff handoff-compare top-eco top-eco-layers

help:
	@echo "targets: lock bench bench-tile mutants mutants-tile model"
	@echo "         tile-synth tile-place tile-ci top-synth top-place"
	@echo "         early-tile early-top ci"
	@echo "         tile tile-abstract tile-eco top signoff-tile signoff-top own-checks signoff"
	@echo "         handoff handoff-compare bump-sources top-eco top-eco-layers"

# Sign-off configuration against the locked limits
lock:
	signoff run signoff/icx.toml --only lock --out build/signoff/lock

# Testbench on the RTL
bench:
	signoff run signoff/icx.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_icx

bench-tile:
	signoff run signoff/icx_tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench_tile

# Testbench with mutants
mutants:
	signoff run signoff/icx.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants_icx

mutants-tile:
	signoff run signoff/icx_tile.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants_tile

# Murphi models of the spill protocol and the receive pipeline
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	bash scripts/run_models.sh

# Four-state reset simulation of the RTL with Icarus
.PHONY: fourstate scan-tile scan-top
fourstate:
	bash scripts/fourstate_check.sh

# Scan shift through every chain of the stitched netlists
SCAN_TILE_DB ?= $(TILE_RESULTS)/base/3_3_place_gp.odb
SCAN_TOP_DB ?= $(TOP_RESULTS)/base/3_3_place_gp.odb

scan-tile:
	bash scripts/scan_shift.sh tile $(SCAN_TILE_DB)

scan-top:
	bash scripts/scan_shift.sh top $(SCAN_TOP_DB) $(SCAN_TILE_DB)

# Floorplan and structural targets of both levels
.PHONY: targets
TARGETS_TILE_DB ?= $(TILE_RESULTS)/base/6_final.odb
TARGETS_TOP_DB ?= $(TOP_RESULTS)/$(TOP_VARIANT)/6_final.odb
TARGETS_BENCH_LOG ?=

targets:
	status=0; \
	bash scripts/check_targets.sh tile $(TARGETS_TILE_DB) || status=1; \
	bash scripts/check_targets.sh $(if $(TARGETS_BENCH_LOG),--bench $(TARGETS_BENCH_LOG)) top $(TARGETS_TOP_DB) || status=1; \
	exit $$status

# Clock-gate and SLVT shares, power ratios, IR maps and flat timing
# They read the final databases and the sign-off runs' netlists and SPEF.
.PHONY: metrics-tile metrics-top power-ratio ir-maps flat-timing
METRICS_TILE_DB ?= $(TILE_RESULTS)/eco/6_final.odb
METRICS_TOP_DB ?= $(TOP_RESULTS)/$(TOP_VARIANT)/6_final.odb
TILE_SIGNOFF ?= build/signoff/icx_tile
TOP_SIGNOFF ?= build/signoff/icx
TILE_FINAL_V = $(TILE_SIGNOFF)/layout/final.v
TOP_FINAL_V = $(TOP_SIGNOFF)/layout/final.v
POWER_DIR ?= build/power
IR_DIR ?= build/ir

metrics-tile:
	mkdir -p build/metrics
	ODB=$(METRICS_TILE_DB) UNIT_COUNTS=build/metrics/tile_counts.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/gate_share.tcl

metrics-top:
	ODB=$(METRICS_TOP_DB) UNIT_COUNTS=build/metrics/tile_counts.txt \
	  openroad -exit -no_init -no_splash -threads 1 scripts/gate_share.tcl

power-ratio:
	bash scripts/power_ratio.sh --tile-netlist $(TILE_FINAL_V) \
	  --tile-spef $(TILE_SIGNOFF)/parasitics/TT.spef \
	  --top-netlist $(TOP_FINAL_V) --top-spef $(TOP_SIGNOFF)/parasitics/TT.spef --out $(POWER_DIR)

# The maps take each cell's full-load power from the last power-ratio run,
# which must have read the netlists of these same databases.
ir-maps:
	status=0; \
	for level in tile top; do \
	  database=$(METRICS_TILE_DB); \
	  if [ $$level = top ]; then database=$(METRICS_TOP_DB); fi; \
	  LEVEL=$$level ODB=$$database POWER=$(POWER_DIR)/full_load_instances.txt OUT_DIR=$(IR_DIR) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/ir_maps.tcl || status=1; \
	done; \
	exit $$status

flat-timing:
	status=0; \
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%:*}; tag=$${pair#*:}; \
	  CORNER=$$corner TILE_NETLIST=$(TILE_FINAL_V) TOP_NETLIST=$(TOP_FINAL_V) \
	    TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$tag.spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$tag.spef \
	    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl || status=1; \
	done; \
	exit $$status

# Tile flow
tile-synth:
	flow/common/orfs.sh flow/tile/config.mk $(TILE_WORK) synth

tile-place:
	flow/common/orfs.sh flow/tile/config.mk $(TILE_WORK) place

# Tile flow through global placement from a clean folder, with its checks
tile-ci:
	bash scripts/ci_tile_place.sh

# Top flow, with the tile's abstract
top-synth:
	flow/common/orfs.sh flow/top/config.mk $(TOP_WORK) synth

top-place:
	flow/common/orfs.sh flow/top/config.mk $(TOP_WORK) place

# Constraints and taps before routing
early-tile: tile-ci
	signoff run signoff/icx_tile.toml --early $(TILE_RESULTS)/ci/3_3_place_gp.odb --out build/signoff/early_tile

early-top: top-synth
	signoff run signoff/icx.toml --early $(TOP_RESULTS)/base/1_2_yosys.v --out build/signoff/early_top

# Tile to GDS
tile:
	flow/common/orfs.sh flow/tile/config.mk $(TILE_WORK) finish

# Tile views for the top, one corner a session, from the routed tile
tile-abstract:
	bash scripts/tile_abstract.sh $(TILE_RESULTS)/base/6_final.odb $(TILE_WORK)/abstract \
	  $(TILE_RESULTS)/base/6_final.spef

# ECO on the routed tile, to its final report, GDS and views
tile-eco:
	bash scripts/tile_eco.sh $(TILE_WORK) $(TILE_SIGNOFF)

# ECO on the routed top, to its final report and GDS
top-eco:
	bash scripts/top_eco.sh $(TOP_WORK) $(TOP_SIGNOFF)

# Routing-only ECO on the routed top: long low-layer nets on failing paths
# and pins to M4 to M7, as variant layers
top-eco-layers:
	ICX_ECO_KIND=layers bash scripts/top_eco.sh $(TOP_WORK) $(TOP_SIGNOFF)

# Top to GDS on the tile views
top:
	flow/common/orfs.sh flow/top/config.mk $(TOP_WORK) finish

# Bump feed points for the top's drop analysis, from its grid
bump-sources:
	ODB=$(TOP_RESULTS)/base/2_floorplan.odb OUT=signoff/icx.sources.toml \
	  openroad -exit -no_init -no_splash scripts/bump_sources.tcl

# Sign-off runs, every check in every mode and corner
signoff-tile:
	signoff run signoff/icx_tile.toml -j $(JOBS) --out build/signoff/icx_tile

signoff-top:
	signoff run signoff/icx.toml -D variant=$(TOP_VARIANT) -j $(JOBS) --out build/signoff/icx

# The project's own checks of targets that sign-off does not measure
own-checks:
	bash scripts/own_checks.sh

# Both levels from a clean checkout to GDS, then sign-off and own checks
signoff:
	bash scripts/signoff_all.sh

# Hand-off views of both levels, from the final databases and their sign-off runs
# Name the commit that built each database and the one that ran its sign-off.
HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_ODB ?= $(TILE_RESULTS)/eco/6_final.odb
HANDOFF_TILE_GDS ?= $(TILE_RESULTS)/eco/6_final.gds
HANDOFF_TILE_SIGNOFF ?= build/signoff/icx_tile_eco
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/$(TOP_VARIANT)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/$(TOP_VARIANT)/6_final.gds
HANDOFF_TOP_SIGNOFF ?= build/signoff/icx

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) \
	  TILE_ODB=$(HANDOFF_TILE_ODB) TILE_GDS=$(HANDOFF_TILE_GDS) TILE_SIGNOFF=$(HANDOFF_TILE_SIGNOFF) \
	  TOP_ODB=$(HANDOFF_TOP_ODB) TOP_GDS=$(HANDOFF_TOP_GDS) TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	  TILE_COMMIT=$(TILE_COMMIT) TILE_SIGNOFF_COMMIT=$(TILE_SIGNOFF_COMMIT) \
	  TOP_COMMIT=$(TOP_COMMIT) TOP_SIGNOFF_COMMIT=$(TOP_SIGNOFF_COMMIT) \
	  bash scripts/handoff.sh views

# Tile Liberty against flat timing at SS and FF, on the views in HANDOFF_DIR
handoff-compare:
	HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/handoff.sh compare

# Everything that CI runs
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/signoff build/flow build/models
