#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
start=$(date +%s)

# Expand a core list such as 8-12,14 into one core a word
expand_cpus() {
  local part
  for part in ${1//,/ }; do
    if [[ $part =~ ^([0-9]+)-([0-9]+)$ ]]; then
      seq "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}"
    elif [[ $part =~ ^[0-9]+$ ]]; then
      echo "$part"
    else
      return 1
    fi
  done | paste -sd ' '
}

count_cpus() {
  local words
  words=$(expand_cpus "$1") || return 1
  wc -w <<< "$words"
}

# Read the cores that this process may use
allowed=$(awk '$1 == "Cpus_allowed_list:" { print $2 }' /proc/self/status 2> /dev/null)
if [ -z "$allowed" ]; then
  allowed=$(taskset -pc $$ 2> /dev/null | sed -n 's/.*list: *//p')
fi
available=$(nproc 2> /dev/null)
if ! cores_text=$(expand_cpus "$allowed") || [ -z "$cores_text" ] || ! [[ $available =~ ^[1-9][0-9]*$ ]]; then
  echo "checks: FAIL cannot read the allowed cores ('$allowed') or nproc ('$available')"
  exit 1
fi
read -ra cores <<< "$cores_text"

# Keep no more cores than nproc gives, which OMP_NUM_THREADS can lower
if [ "$available" -lt "${#cores[@]}" ]; then
  cores=("${cores[@]:0:available}")
fi
count=${#cores[@]}

# Split the cores into flow, function and simulation sets
# Below three cores the sets overlap, so the runs share cores there.
if [ "$count" -ge 3 ]; then
  spare=$((count - 1))
  flow_count=$(( spare / 2 ))
  [ "$flow_count" -gt 6 ] && flow_count=6
  flow_default=$(IFS=,; echo "${cores[*]:0:flow_count}")
  function_default=$(IFS=,; echo "${cores[*]:flow_count:spare-flow_count}")
  sim_default=${cores[count - 1]}
else
  flow_default=${cores[0]}
  function_default=${cores[count - 1]}
  sim_default=${cores[count - 1]}
fi
flow_cpus=${CI_FLOW_CPUS:-$flow_default}
function_cpus=${CI_FUNCTION_CPUS:-$function_default}
sim_cpu=${CI_SIM_CPU:-$sim_default}
for set in "$flow_cpus" "$function_cpus" "$sim_cpu"; do
  if ! count_cpus "$set" > /dev/null; then
    echo "checks: FAIL cannot read the core list '$set'"
    exit 1
  fi
done
flow_threads=$(count_cpus "$flow_cpus")
early_threads=$(( flow_threads / 2 ))
[ "$early_threads" -lt 1 ] && early_threads=1
echo "checks: $count cores ($allowed): flow on $flow_cpus, top function checks on $function_cpus, simulation on $sim_cpu"

passed=0
failed=0
report() {
  local name=$1 status=$2 file=$3
  if [ "$status" -eq 0 ]; then
    echo "checks: pass  $name"
    passed=$((passed + 1))
  else
    echo "checks: FAIL  $name (see $file)"
    failed=$((failed + 1))
  fi
  tail -n 12 "$file" | sed "s/^/  $name| /"
}

# Require every function check to have passed, and print the coverage
function_verdict() {
  python3 - "$1/report.json" << 'EOF'
import json
import sys

path = sys.argv[1]
try:
    checks = json.load(open(path))["checks"]
except (OSError, ValueError, KeyError) as error:
    print(f"checks: FAIL cannot read {path}: {error}")
    sys.exit(1)
failed = False
for name in ("design", "bench", "coverage", "mutants"):
    status = checks.get(name, {}).get("status")
    if status not in ("pass", "open"):
        print(f"checks: FAIL {name} is {status or 'missing'} in {path}")
        failed = True
figures = checks.get("coverage", {}).get("figures", {})
lines = figures.get("lines_percent", {}).get("value")
branches = figures.get("branches_percent", {}).get("value")
if lines is None or branches is None:
    print(f"checks: FAIL no coverage figures in {path}")
    sys.exit(1)
print(f"checks: coverage {lines:.2f} % of lines, {branches:.2f} % of branches ({path})")
sys.exit(1 if failed else 0)
EOF
}

# Run the function checks of one level on the given cores
function_run() {
  local cpus=$1 config=$2 out=$3 file=$4
  taskset -c "$cpus" signoff run "$config" --only lock,design,bench,coverage,mutants \
    -j "$(count_cpus "$cpus")" --out "$out" > "$file" 2>&1 && function_verdict "$out" >> "$file"
}

# Start the top's function checks and the tile flow side by side
echo "checks: bench, coverage and mutants of icx, tile flow to global placement"
function_run "$function_cpus" signoff/icx.toml build/signoff/ci_icx $log/icx.log &
icx_job=$!
ORFS_CPUS=$flow_cpus taskset -c "$flow_cpus" bash scripts/ci_tile_place.sh > $log/tile_place.log 2>&1 &
place_job=$!
taskset -c "$sim_cpu" bash scripts/fourstate_check.sh --out build/ci/fourstate > $log/fourstate.log 2>&1 &
fourstate_job=$!

wait $place_job
report "tile flow to global placement" $? $log/tile_place.log

wait $fourstate_job
report "four-state reset simulation" $? $log/fourstate.log

# Shift through the placed tile's chains
tile_odb=build/flow/icx_tile/results/asap7/icx_tile/ci/3_3_place_gp.odb
taskset -c "$sim_cpu" bash scripts/scan_shift.sh --out build/ci/scan_tile tile $tile_odb > $log/scan_tile.log 2>&1 &
scan_job=$!

# Synthesize the top on the placed tile's abstract
echo "checks: tile abstract and top synthesis"
( taskset -c "$flow_cpus" bash scripts/tile_abstract.sh $tile_odb build/flow/icx_tile/abstract &&
  ORFS_CPUS=$flow_cpus bash flow/common/orfs.sh flow/top/config.mk build/flow/icx FLOW_VARIANT=ci \
    NUM_CORES="$flow_threads" synth ) > $log/top_synth.log 2>&1
report "tile abstract and top synthesis" $? $log/top_synth.log

# Judge each level's constraints before routing
echo "checks: signoff --early at both levels"
top_netlist=build/flow/icx/results/asap7/icx/ci/1_2_yosys.v
taskset -c "$flow_cpus" signoff run signoff/icx_tile.toml --early $tile_odb -j $early_threads \
  --out build/signoff/ci_tile_early > $log/tile_early.log 2>&1 &
tile_early_job=$!
taskset -c "$flow_cpus" signoff run signoff/icx.toml --early $top_netlist -j $early_threads \
  --out build/signoff/ci_icx_early > $log/icx_early.log 2>&1 &
icx_early_job=$!
wait $scan_job
report "tile scan shift" $? $log/scan_tile.log
wait $tile_early_job
report "icx_tile early" $? $log/tile_early.log
wait $icx_early_job
report "icx early" $? $log/icx_early.log

# Run the tile's function checks on the flow cores, which are free by now
echo "checks: bench, coverage and mutants of icx_tile"
function_run "$flow_cpus" signoff/icx_tile.toml build/signoff/ci_tile $log/tile.log
report "icx_tile bench, coverage and mutants" $? $log/tile.log
wait $icx_job
report "icx bench, coverage and mutants" $? $log/icx.log

elapsed=$(( $(date +%s) - start ))
echo "checks: finished in $elapsed s"
echo "checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
