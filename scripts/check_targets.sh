#!/usr/bin/env bash
# Floorplan and structural targets of one level
set -uo pipefail

usage="usage: $0 [--bench LOG] tile|top ODB [CONFIG]"
bench_log=""
while [ $# -gt 0 ]; do
  case $1 in
    --bench) [ $# -ge 2 ] || { echo "$usage"; exit 2; }; bench_log=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "$usage"
  exit 2
fi
level=$1
case $level in
  tile|top) ;;
  *) echo "$usage"; exit 2 ;;
esac

# Resolve the inputs before moving to the project root
absolute() {
  [ -e "$1" ] && realpath "$1" || echo "$1"
}
odb=$(absolute "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
config=${3:-$root/flow/$level/config.mk}
config=$(absolute "$config")
[ -n "$bench_log" ] && bench_log=$(absolute "$bench_log")
cd "$root"

for file in "$odb" "$config" ${bench_log:+"$bench_log"}; do
  if [ ! -s "$file" ]; then
    echo "check_targets: FAIL $file is missing or empty"
    exit 1
  fi
done
command -v openroad > /dev/null || { echo "check_targets: FAIL openroad is not installed"; exit 1; }

LEVEL=$level ODB=$odb CONFIG=$config BENCH_LOG=$bench_log \
  openroad -threads 1 -no_init -no_splash -exit scripts/check_targets.tcl 2>&1
status=$?
if [ $status -ne 0 ]; then
  exit 1
fi
