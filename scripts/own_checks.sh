#!/usr/bin/env bash
# The project's own checks on the built levels
#
# Each check runs even when an earlier one fails; the script fails at the
# end if any did. The sign-off runs of both levels must have run first
# (make signoff-tile signoff-top), because several checks read their
# netlists and parasitics.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tile_db=build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.odb
top_db=build/flow/icx/results/asap7/icx/${TOP_VARIANT:-base}/6_final.odb
mkdir -p build/own_checks
failed=()

run() {
  local name=$1
  shift
  echo "own_checks: $name"
  if "$@" > "build/own_checks/$name.log" 2>&1; then
    echo "own_checks: pass  $name"
  else
    echo "own_checks: FAIL  $name (build/own_checks/$name.log)"
    failed+=("$name")
  fi
  tail -n 4 "build/own_checks/$name.log" | sed "s/^/  $name| /"
}

run fourstate bash scripts/fourstate_check.sh --out build/own_checks/fourstate
run scan-tile bash scripts/scan_shift.sh --out build/own_checks/scan_tile tile "$tile_db"
run scan-top bash scripts/scan_shift.sh --out build/own_checks/scan_top top "$top_db" "$tile_db"
run targets make --no-print-directory targets
run metrics-tile make --no-print-directory metrics-tile
run metrics-top make --no-print-directory metrics-top
run power-ratio make --no-print-directory power-ratio
run ir-maps make --no-print-directory ir-maps
run flat-timing make --no-print-directory flat-timing

if [ ${#failed[@]} -ne 0 ]; then
  echo "own_checks: ${#failed[@]} failed: ${failed[*]}"
  exit 1
fi
echo "own_checks: all passed"
