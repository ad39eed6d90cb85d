#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
flow_cpus=${CI_FLOW_CPUS:-8-13}
sim_cpu=${CI_SIM_CPU:-14}
log=build/ci
start=$(date +%s)

# Start the bench and mutants at both levels and the tile flow side by side
echo "checks: bench and mutants at both levels, tile flow to global placement"
signoff run signoff/icx.toml --only lock,design,bench,mutants -j 4 \
  --out build/signoff/ci_icx > $log/icx.log 2>&1 &
icx_job=$!
signoff run signoff/icx_tile.toml --only lock,design,bench,mutants -j 4 \
  --out build/signoff/ci_tile > $log/tile.log 2>&1 &
tile_job=$!
ORFS_CPUS=$flow_cpus bash scripts/ci_tile_place.sh > $log/tile_place.log 2>&1 &
place_job=$!
taskset -c $sim_cpu bash scripts/fourstate_check.sh --out build/ci/fourstate > $log/fourstate.log 2>&1 &
fourstate_job=$!

passed=0
failed=0
report() {
  local name=$1 job=$2 file=$3
  if wait "$job"; then
    echo "checks: pass  $name"
    passed=$((passed + 1))
  else
    echo "checks: FAIL  $name (see $file)"
    failed=$((failed + 1))
  fi
  tail -n 12 "$file" | sed "s/^/  $name| /"
}
report "tile flow to global placement" $place_job $log/tile_place.log

report "four-state reset simulation" $fourstate_job $log/fourstate.log

# Shift through the placed tile's chains
tile_odb=build/flow/icx_tile/results/asap7/icx_tile/ci/3_3_place_gp.odb
taskset -c $sim_cpu bash scripts/scan_shift.sh --out build/ci/scan_tile tile $tile_odb > $log/scan_tile.log 2>&1 &
scan_job=$!

# Synthesize the top on the placed tile's abstract
echo "checks: tile abstract and top synthesis"
( bash scripts/tile_abstract.sh $tile_odb build/flow/icx_tile/abstract &&
  ORFS_CPUS=$flow_cpus bash flow/common/orfs.sh flow/top/config.mk build/flow/icx FLOW_VARIANT=ci synth ) \
  > $log/top_synth.log 2>&1 &
synth_job=$!
report "tile abstract and top synthesis" $synth_job $log/top_synth.log

# Judge each level's constraints before routing
echo "checks: signoff --early at both levels"
top_netlist=build/flow/icx/results/asap7/icx/ci/1_2_yosys.v
signoff run signoff/icx_tile.toml --early $tile_odb -j 6 \
  --out build/signoff/ci_tile_early > $log/tile_early.log 2>&1 &
tile_early_job=$!
signoff run signoff/icx.toml --early $top_netlist -j 6 \
  --out build/signoff/ci_icx_early > $log/icx_early.log 2>&1 &
icx_early_job=$!
report "tile scan shift" $scan_job $log/scan_tile.log
report "icx_tile early" $tile_early_job $log/tile_early.log
report "icx early" $icx_early_job $log/icx_early.log
report "icx bench and mutants" $icx_job $log/icx.log
report "icx_tile bench and mutants" $tile_job $log/tile.log

elapsed=$(( $(date +%s) - start ))
echo "checks: finished in $elapsed s"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
