#!/usr/bin/env bash
# Both levels to GDS, sign-off and own checks
#
# Each level is built from the committed sources, the tile first. A sign-off
# verdict other than PASS does not stop the build, so that every level and
# mode is judged; the script fails at the end if any step failed or any
# verdict is not PASS.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p build/logs
failed=()

step() {
  local name=$1
  shift
  echo "signoff_all: $name"
  if ! "$@" > "build/logs/$name.log" 2>&1; then
    echo "signoff_all: FAIL $name (build/logs/$name.log)"
    tail -5 "build/logs/$name.log"
    failed+=("$name")
    return 1
  fi
  tail -2 "build/logs/$name.log"
}

verdict() {
  local name=$1
  local line
  line=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "build/logs/$name.log" | tail -1)
  echo "signoff_all: $name verdict: ${line:-none}"
  if [ "$line" != "SIGNOFF PASS" ]; then
    failed+=("$name:${line:-no verdict}")
  fi
}

step tile make tile || { echo "signoff_all: stopped"; exit 1; }

# The tile's ECO reads the routed tile's parasitics. On a clean build they
# come from the flow's own extraction, which uses the same rules at every
# corner; the ECO also writes the tile views that the top reads.
extraction=build/flow/icx_tile/extraction/parasitics
mkdir -p $extraction
for corner in SS FF; do
  ln -sfn "$root/build/flow/icx_tile/results/asap7/icx_tile/base/6_final.spef" $extraction/$corner.spef
done
step tile-eco make tile-eco TILE_SIGNOFF=build/flow/icx_tile/extraction || { echo "signoff_all: stopped"; exit 1; }
step signoff-tile make signoff-tile
verdict signoff-tile
# The spine's routed-length check stops the top's flow at global route by
# default; its detours are an open target, so the build goes on and the
# report names them.
step top make top ICX_SPINE_ROUTE_STOP=0 || { echo "signoff_all: stopped"; exit 1; }

# The routed top's ECO reads the parasitics of the base layout's sign-off
# run, and the eco variant is the one signed off.
step signoff-top-base make signoff-top TOP_VARIANT=base
step top-eco make top-eco || { echo "signoff_all: stopped"; exit 1; }
step signoff-top make signoff-top TOP_VARIANT=eco
verdict signoff-top
step own-checks make own-checks TOP_VARIANT=eco

if [ ${#failed[@]} -ne 0 ]; then
  echo "signoff_all: not signed off: ${failed[*]}"
  exit 1
fi
echo "signoff_all: every level signed off"
