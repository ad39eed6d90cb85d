#!/usr/bin/env bash
# Run the flow for one level
#
# Usage: flow/common/orfs.sh CONFIG WORK_HOME [make arguments and targets]
# ORFS_CPUS names the cores the run is pinned to (default 0-5), and the
# run takes one thread for each.
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 CONFIG WORK_HOME [make arguments]" >&2
  exit 2
fi
config=$(realpath "$1")
work_home=$2
shift 2
mkdir -p "$work_home"
work_home=$(realpath "$work_home")

: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
cpus=${ORFS_CPUS:-0-5}
threads=$(taskset -c "$cpus" nproc)

# The platform sets DONT_USE_CELLS itself, so the flop without a scan twin is
# added on the command line.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

echo "flow: $(basename "$(dirname "$config")") in $work_home on cores $cpus: $*"
exec taskset -c "$cpus" make -C "$FLOW_HOME" \
  DESIGN_CONFIG="$config" \
  WORK_HOME="$work_home" \
  NUM_CORES="$threads" \
  DONT_USE_CELLS="$dont_use" \
  "$@"
