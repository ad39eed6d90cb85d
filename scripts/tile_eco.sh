#!/usr/bin/env bash
# Tile ECO on the routed database, to a final report, GDS and views
#
# Usage: scripts/tile_eco.sh [TILE_WORK] [TILE_SIGNOFF]
# Reads the base variant's routed tile and the sign-off parasitics of it,
# writes the eco variant (flow/tile/eco.tcl), then its final report, GDS
# and the tile views in TILE_WORK/abstract, where the top reads them.
# ICX_ECO_HOLD_MARGIN (default 4 ps) is the hold and setup margin of the ECO.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/flow/icx_tile}")
signoff_dir=$(realpath -m "${2:-$root/build/signoff/icx_tile}")
results=$work/results/asap7/icx_tile
log=$work/logs/asap7/icx_tile/eco/eco.log
cores=${ORFS_CPUS:-0-3}
margin=${ICX_ECO_HOLD_MARGIN:-4}

for need in "$results/base/6_1_fill.odb" "$results/base/6_1_fill.sdc" \
            "$signoff_dir/parasitics/SS.spef" "$signoff_dir/parasitics/FF.spef" \
            "$root/constraints/icx_tile_eco_hold.sdc"; do
  if [ ! -s "$need" ]; then
    echo "tile_eco: FAIL missing $need"
    exit 1
  fi
done
rm -rf "$results/eco" "$work/logs/asap7/icx_tile/eco" "$work/reports/asap7/icx_tile/eco"
mkdir -p "$(dirname "$log")"

# The run target pipes through tee, so the log is checked here too.
ran=1
ORFS_CPUS=$cores "$root/flow/common/orfs.sh" "$root/flow/tile/config.mk" "$work" \
  FLOW_VARIANT=eco RUN_SCRIPT="$root/flow/tile/eco.tcl" RUN_LOG_NAME_STEM=eco \
  ICX_TILE_SIGNOFF_DIR="$signoff_dir" ICX_ECO_HOLD_MARGIN="$margin" run || ran=0
if [ "$ran" = 0 ] || grep -q '^\[ERROR\|^Error' "$log" || [ ! -s "$results/eco/6_1_fill.odb" ]; then
  grep '^\[ERROR\|^Error' "$log" || true
  echo "tile_eco: FAIL the ECO run, see $log"
  exit 1
fi
grep 'FLW-07' "$log"

# Final report and GDS of the eco variant
if ! ORFS_CPUS=$cores "$root/flow/common/orfs.sh" "$root/flow/tile/config.mk" "$work" \
    FLOW_VARIANT=eco do-6_report do-gds; then
  echo "tile_eco: FAIL the final report or GDS of the eco variant"
  exit 1
fi
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  if [ ! -s "$results/eco/$file" ]; then
    echo "tile_eco: FAIL no $file in the eco variant"
    exit 1
  fi
done

# Views for the top
taskset -c "$cores" bash "$root/scripts/tile_abstract.sh" "$results/eco/6_final.odb" "$work/abstract" \
  "$results/eco/6_final.spef"
echo "tile_eco: done"
