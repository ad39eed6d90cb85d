#!/usr/bin/env bash
# Top ECO on the routed database, to a final report and GDS
#
# Usage: scripts/top_eco.sh [TOP_WORK] [TOP_SIGNOFF]
# Reads the routed top of variant ICX_ECO_FROM (default base) and the
# sign-off parasitics of it, and writes variant ICX_ECO_VARIANT (default eco)
# with flow/top/eco.tcl, then its final report and GDS. With
# ICX_ECO_KIND=layers it runs flow/top/eco_layers.tcl instead (variant
# layers by default), which reroutes long low-layer nets on failing paths
# and pins on M4 to M7; it reads the flow's final parasitics where the
# sign-off ones are missing, and extracts its own where both are. Give it
# the sign-off folder of the same build, or one that does not exist.
# The defaults are those of the ECO that the README names: the port
# registers' clock move, slew repair without wire splitting, setup repair
# by sizing only, hold repair to 5 ps, and only the touched nets routed
# again (ICX_ECO_STEPS and the rest override them).
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${1:-$root/build/flow/icx}")
signoff_dir=$(realpath -m "${2:-$root/build/signoff/icx}")
results=$work/results/asap7/icx
from=${ICX_ECO_FROM:-base}
kind=${ICX_ECO_KIND:-repair}
case $kind in
  repair) script=$root/flow/top/eco.tcl; variant=${ICX_ECO_VARIANT:-eco}
          needs="$signoff_dir/parasitics/SS.spef $signoff_dir/parasitics/FF.spef" ;;
  layers) script=$root/flow/top/eco_layers.tcl; variant=${ICX_ECO_VARIANT:-layers}
          needs= ;;
  *) echo "top_eco: FAIL unknown ICX_ECO_KIND $kind"; exit 1 ;;
esac
log=$work/logs/asap7/icx/$variant/eco.log
cores=${ORFS_CPUS:-0-7}

for need in "$results/$from/6_1_fill.odb" "$results/$from/6_1_fill.sdc" $needs; do
  if [ ! -s "$need" ]; then
    echo "top_eco: FAIL missing $need"
    exit 1
  fi
done
# ICX_ECO_RESUME names a checkpoint in the variant's results (such as
# 5_eco_grt.odb) to resume at detailed routing; the variant is kept then.
if [ -n "${ICX_ECO_RESUME:-}" ]; then
  if [ ! -s "$results/$variant/$ICX_ECO_RESUME" ]; then
    echo "top_eco: FAIL missing checkpoint $results/$variant/$ICX_ECO_RESUME"
    exit 1
  fi
  log=$work/logs/asap7/icx/$variant/eco_resume.log
  mv -f "$work/logs/asap7/icx/$variant/eco.log" "$work/logs/asap7/icx/$variant/eco_before_resume.log" 2>/dev/null || true
else
  rm -rf "$results/$variant" "$work/logs/asap7/icx/$variant" "$work/reports/asap7/icx/$variant"
fi
mkdir -p "$(dirname "$log")"

# The run target pipes through tee, so the log is checked here.
echo "top_eco: ECO of $results/$from to $variant on cores $cores"
ORFS_CPUS=$cores "$root/flow/common/orfs.sh" "$root/flow/top/config.mk" "$work" \
  FLOW_VARIANT=$variant RUN_SCRIPT="$script" ICX_ECO_FROM=$from \
  ICX_TOP_SIGNOFF_DIR="$signoff_dir" ICX_ECO_HOLD_MARGIN=${ICX_ECO_HOLD_MARGIN:-5} \
  ICX_ECO_CLOCK_TOLERANCE=${ICX_ECO_CLOCK_TOLERANCE:-15} ICX_ECO_FAR_SINK=${ICX_ECO_FAR_SINK:-150} \
  ICX_ECO_PORT_TOLERANCE=${ICX_ECO_PORT_TOLERANCE:-25} ICX_ECO_CLOCK_SLEW=${ICX_ECO_CLOCK_SLEW:-55} ICX_ECO_MAX_WIRE=${ICX_ECO_MAX_WIRE:-0} \
  ICX_ECO_NEIGHBOUR=${ICX_ECO_NEIGHBOUR:-0.5} \
  ICX_ECO_SETUP_MOVES=${ICX_ECO_SETUP_MOVES:-sizeup,swap,vt_swap} \
  ICX_ECO_REROUTE_ALL=${ICX_ECO_REROUTE_ALL:-0} ICX_ECO_ROUTE_ROUNDS=${ICX_ECO_ROUTE_ROUNDS:-64} \
  ICX_ECO_LOW_LENGTH=${ICX_ECO_LOW_LENGTH:-20} ICX_ECO_PATHS=${ICX_ECO_PATHS:-5000} \
  ICX_ECO_SLACK_MARGIN=${ICX_ECO_SLACK_MARGIN:-20} ICX_ECO_HOLD_GUARD=${ICX_ECO_HOLD_GUARD:-15} \
  ICX_ECO_STEPS=${ICX_ECO_STEPS:-port,design,setup,hold,scan} ${ICX_ECO_STOP:+ICX_ECO_STOP=$ICX_ECO_STOP} ${ICX_ECO_RESUME:+ICX_ECO_RESUME=$ICX_ECO_RESUME} \
  ${ICX_ECO_UNROUTE:+ICX_ECO_UNROUTE=$(realpath "$ICX_ECO_UNROUTE")} \
  RUN_LOG_NAME_STEM=$(basename "$log" .log) run
# A DRT-1231 stop that the routing rounds caught and routed again is no
# failure; one that they could not mend ends in FLW-0921 or FLW-0922.
errors=$(grep '^\[ERROR\|^Error' "$log" | grep -v 'DRT-1231' || true)
if [ -n "$errors" ] || [ ! -s "$results/$variant/6_1_fill.odb" ]; then
  echo "$errors"
  echo "top_eco: FAIL the ECO run, see $log"
  exit 1
fi
grep 'FLW-90\|FLW-92' "$log" || true

# Final report and GDS of the new variant
echo "top_eco: final report and GDS"
ORFS_CPUS=$cores "$root/flow/common/orfs.sh" "$root/flow/top/config.mk" "$work" \
  FLOW_VARIANT=$variant do-6_report do-gds
for file in 6_final.odb 6_final.gds 6_final.v; do
  if [ ! -s "$results/$variant/$file" ]; then
    echo "top_eco: FAIL no $file in the $variant variant"
    exit 1
  fi
done
echo "top_eco: done"
