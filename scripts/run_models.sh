#!/usr/bin/env bash
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
models="$root/model/murphi"
work="$root/build/models"
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-2}

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_models: FAIL rumur is not installed (apt package rumur)"
  exit 1
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run_models: FAIL no C compiler"
  exit 1
fi
mkdir -p "$work"

passed=0
failed=0

# Build and run one variant, expecting "pass" or the text of the planted error
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local model="$work/$name.m"
  local log="$work/$name.log"
  cp "$source" "$model"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: .*;/  ${setting%%=*}: ${setting#*=};/" "$model"
    if ! grep -q "^  ${setting%%=*}: ${setting#*=};" "$model"; then
      echo "run_models: FAIL $name cannot set ${setting%%=*}"
      failed=$((failed + 1))
      return
    fi
  done

  echo "run_models: $name building"
  if ! rumur --quiet --threads "$threads" --output "$work/$name.c" "$model" >"$log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >>"$log" 2>&1; then
    echo "run_models: FAIL $name does not build, see $log"
    failed=$((failed + 1))
    return
  fi

  echo "run_models: $name checking (limit ${limit}s)"
  local start=$SECONDS status
  timeout "$limit" "$work/$name" >>"$log" 2>&1
  status=$?
  local states
  states=$(grep -Eo '[0-9]+ states' "$log" | tail -1)
  if [ "$status" -eq 124 ]; then
    echo "run_models: FAIL $name ran past ${limit}s, see $log"
    failed=$((failed + 1))
  elif [ "$expect" = pass ] && [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "run_models: PASS $name, ${states:-no state count}, $((SECONDS - start))s"
    passed=$((passed + 1))
  elif [ "$expect" != pass ] && [ "$status" -ne 0 ] && grep -Eq '[0-9]+ error\(s\) found' "$log"; then
    local reason
    reason=$(grep -A2 'error trace for' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^[^ ]*: //')
    [ -n "$reason" ] || reason=$(grep -Eo 'liveness property "[^"]*" violated' "$log" | head -1)
    if [ "$reason" = "$expect" ]; then
      echo "run_models: PASS $name fails as planted: $reason, ${states:-no state count}, $((SECONDS - start))s"
      passed=$((passed + 1))
    else
      echo "run_models: FAIL $name fails with '$reason', expected '$expect', see $log"
      failed=$((failed + 1))
    fi
  else
    echo "run_models: FAIL $name (exit $status, expected $expect), see $log"
    failed=$((failed + 1))
  fi
}

# design at each latency
run spill "$models/spill.m" pass
run receive_l4 "$models/receive.m" pass LATENCY=4
run receive_l5 "$models/receive.m" pass LATENCY=5

# drain bound with a FIFO deeper than the read latency
run receive_drain_l4 "$models/receive.m" pass LATENCY=4 FIFO_DEPTH=5 DRAIN_CHECK=true DRAIN_BOUND=25
run receive_drain_l5 "$models/receive.m" pass LATENCY=5 FIFO_DEPTH=5 DRAIN_CHECK=true DRAIN_BOUND=21

# planted faults must be found
run spill_stale_empty "$models/spill.m" "word arrives while BIST runs" DEFECT=1
run spill_refill_on_take "$models/spill.m" 'liveness property "every word is delivered" violated' DEFECT=2
run spill_fill_newest "$models/spill.m" 'invariant "every read in flight holds one reserved entry" failed' DEFECT=3
run receive_shared_store "$models/receive.m" "arrival and refill read share the store in one cycle" DEFECT=1
run receive_no_spare "$models/receive.m" 'invariant "near full leaves two store entries spare" failed' DEFECT=2
run receive_drain_short "$models/receive.m" 'invariant "backlog delivered while the cluster stays ready" failed' LATENCY=4 FIFO_DEPTH=5 DRAIN_CHECK=true DRAIN_BOUND=24

echo "models: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
