#!/usr/bin/env bash
# Tile abstract from a tile database, one corner a session
#
# Usage: scripts/tile_abstract.sh TILE.odb [ABSTRACT_DIR] [SPEF_PATTERN]
# SPEF_PATTERN names the routed tile's parasitics with CORNER in place of
# the corner (slow, typical or fast); the views then have a propagated clock.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "$1")
dir=$(realpath -m "${2:-$root/build/flow/icx_tile/abstract}")
mkdir -p "$dir"

# Write each corner's view in a session of its own
threads=$(nproc)
[ "$threads" -gt 4 ] && threads=4
for corner in slow typical fast; do
  echo "tile_abstract: $corner view from $odb"
  spef=""
  built=0
  if [ -n "${3:-}" ]; then
    spef=$(realpath "${3//CORNER/$corner}")
    built=1
    if [ ! -s "$spef" ]; then
      echo "tile_abstract: FAIL no parasitics $spef"
      exit 1
    fi
  fi
  if ! PROJECT_ROOT="$root" ODB="$odb" SDC="$root/constraints/icx_tile_func.sdc" CORNER=$corner \
      SPEF="$spef" CLOCK_TREE_BUILT=$built \
      ICX_CONSTRAINTS_DIR="$root/constraints" ABSTRACT_DIR="$dir" \
      openroad -exit -no_init -no_splash -threads "$threads" "$root/flow/tile/abstract.tcl" \
      > "$dir/abstract_$corner.log" 2>&1; then
    tail -20 "$dir/abstract_$corner.log"
    echo "tile_abstract: FAIL $corner"
    exit 1
  fi
  if ! grep "^abstract: $corner done in" "$dir/abstract_$corner.log"; then
    tail -20 "$dir/abstract_$corner.log"
    echo "tile_abstract: FAIL $corner session ended without finishing"
    exit 1
  fi
done
for file in icx_tile.lef icx_tile_slow.lib icx_tile_typical.lib icx_tile_fast.lib; do
  if [ ! -s "$dir/$file" ]; then
    echo "tile_abstract: FAIL $file missing"
    exit 1
  fi
done
echo "tile_abstract: wrote $dir"
