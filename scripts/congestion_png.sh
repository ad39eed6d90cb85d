#!/usr/bin/env bash
# Routing demand picture of a global-routed database
#
# Usage: scripts/congestion_png.sh DATABASE.odb OUTPUT.png [TITLE]
# Bins the route guides of the horizontal signal layers (M2, M4, M6) over
# the die and colours each bin by the share of those layers' tracks in use,
# with the macros drawn in grey.
set -euo pipefail
odb=$(realpath "$1")
png=$(realpath -m "$2")
title=${3:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "congestion_png: reading $odb"
cat > "$work/dump.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
set out [open $work/guides.txt w]
set die [\$block getDieArea]
puts \$out "die [\$block getDbUnitsPerMicron] [\$die xMin] [\$die yMin] [\$die xMax] [\$die yMax]"
foreach inst [\$block getInsts] {
  if {![[\$inst getMaster] isBlock]} continue
  set box [\$inst getBBox]
  puts \$out "macro [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
}
set count 0
foreach net [\$block getNets] {
  foreach guide [\$net getGuides] {
    set layer [[\$guide getLayer] getName]
    if {\$layer ni {M2 M4 M6}} continue
    set box [\$guide getBox]
    puts \$out "guide \$layer [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
    incr count
  }
}
close \$out
puts "guides \$count"
TCL
openroad -exit -no_init -no_splash "$work/dump.tcl" > "$work/dump.log" 2>&1 || { tail "$work/dump.log"; echo "congestion_png: FAIL reading $odb"; exit 1; }
if ! grep -q '^guides [1-9]' "$work/dump.log"; then
  echo "congestion_png: FAIL no route guides on M2, M4 or M6 in $odb"
  exit 1
fi

echo "congestion_png: rendering $png"
GUIDES="$work/guides.txt" PNG="$png" TITLE="$title" python3 "$(dirname "$0")/congestion_png.py"
