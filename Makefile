# Exchange unit build and checks

SHELL := /bin/bash
JOBS ?= 6
TILE_WORK := build/flow/icx_tile
TOP_WORK := build/flow/icx
TILE_RESULTS := $(TILE_WORK)/results/asap7/icx_tile
TOP_RESULTS := $(TOP_WORK)/results/asap7/icx

.PHONY: help lock bench bench-tile mutants mutants-tile model \
        tile-synth tile-place tile-ci top-synth top-place \
        early-tile early-top ci clean

help:
	@echo "targets: lock bench bench-tile mutants mutants-tile model"
	@echo "         tile-synth tile-place tile-ci top-synth top-place"
	@echo "         early-tile early-top ci"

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

# Everything that CI runs
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/signoff build/flow build/models
