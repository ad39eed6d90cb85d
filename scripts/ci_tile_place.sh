#!/usr/bin/env bash
# Tile flow through global placement
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${FLOW_VARIANT:-ci}
work=build/flow/icx_tile
mkdir -p "$work"
work=$(realpath "$work")
results=$work/results/asap7/icx_tile/$variant
logs=$work/logs/asap7/icx_tile/$variant
reports=$work/reports/asap7/icx_tile/$variant
checks=$work/checks/$variant
export ORFS_CPUS=${ORFS_CPUS:-0-5}

# Start from a clean build folder
echo "ci_tile_place: cleaning $variant"
rm -rf "$results" "$logs" "$reports" "$work/objects/asap7/icx_tile/$variant" "$checks"
mkdir -p "$checks"

# Run synthesis, floorplan and global placement
start=$(date +%s)
if ! flow/common/orfs.sh flow/tile/config.mk "$work" FLOW_VARIANT="$variant" \
    "$results/3_3_place_gp.odb" > "$checks/flow.log" 2>&1; then
  tail -30 "$checks/flow.log"
  echo "ci_tile_place: FAIL flow stopped, see $checks/flow.log"
  exit 1
fi
elapsed=$(( $(date +%s) - start ))
echo "ci_tile_place: global placement reached in ${elapsed} s"

failed=0

# Require every step's log and the synthesis report
for file in "$logs"/1_2_yosys.log "$logs"/2_1_floorplan.log "$logs"/2_3_floorplan_tapcell.log \
    "$logs"/2_4_floorplan_pdn.log "$logs"/3_3_place_gp.log "$reports"/synth_stat.txt \
    "$results"/2_floorplan.odb "$results"/3_3_place_gp.odb; do
  if [ ! -s "$file" ]; then
    echo "ci_tile_place: FAIL missing $file"
    failed=1
  fi
done

# Require the project's own steps to have reported
for pattern in "FLW-0905] Scan swap" "FLW-0913] north edge" "FLW-0914] west edge" \
    "FLW-0925] Released" "FLW-0938] Scan stitch"; do
  if ! grep -q "$pattern" "$logs"/2_1_floorplan.log "$logs"/3_3_place_gp.log 2>/dev/null; then
    echo "ci_tile_place: FAIL no '$pattern' line in the flow logs"
    failed=1
  fi
done
if grep -l "^\[ERROR" "$logs"/*.log > /dev/null 2>&1; then
  echo "ci_tile_place: FAIL errors in $(grep -l "^\[ERROR" "$logs"/*.log | tr '\n' ' ')"
  failed=1
fi

# Check the constraints of each mode, the macros and the supplies
for mode in flow func shift; do
  # The flow's own SDC leaves every scan enable pin untimed on purpose, so
  # only func and shift are held to full coverage.
  endpoints=1
  if [ "$mode" = flow ]; then
    endpoints=0
  fi
  echo "ci_tile_place: constraints, $mode"
  if ! ODB="$results/3_3_place_gp.odb" SDC="constraints/icx_tile_$mode.sdc" CORNER=slow \
      ICX_CONSTRAINTS_DIR="$root/constraints" CHECK_ENDPOINTS=$endpoints \
      taskset -c "$ORFS_CPUS" openroad -exit -no_init -no_splash -threads "$(taskset -c "$ORFS_CPUS" nproc)" \
      flow/common/check_constraints.tcl > "$checks/constraints_$mode.log" 2>&1; then
    failed=1
  fi
  grep "^check_constraints:" "$checks/constraints_$mode.log" || {
    echo "ci_tile_place: FAIL constraint check of $mode did not run, see $checks/constraints_$mode.log"
    failed=1
  }
done

# Hold the placement to the floorplan and scan targets
echo "ci_tile_place: floorplan"
if ! CONFIG=flow/tile/config.mk FLOORPLAN_ODB="$results/2_floorplan.odb" \
    PLACED_ODB="$results/3_3_place_gp.odb" \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$checks/floorplan.log" 2>&1; then
  failed=1
fi
grep "^check_floorplan:" "$checks/floorplan.log" || {
  echo "ci_tile_place: FAIL floorplan check did not run, see $checks/floorplan.log"
  failed=1
}

total=$(( $(date +%s) - start ))
if [ $failed -ne 0 ]; then
  echo "ci_tile_place: FAIL after ${total} s"
  exit 1
fi
echo "ci_tile_place: pass in ${total} s (global placement ${elapsed} s)"
