#!/usr/bin/env bash
# Layout picture of a database, cells coloured by unit
#
# Usage: scripts/layout_png.sh DATABASE.odb OUTPUT.png [WIDTH_PIXELS]
set -euo pipefail
odb=$(realpath "$1")
png=$(realpath -m "$2")
width=${3:-1200}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Dump the die, the instances and the supply stripes
echo "layout_png: reading $odb"
cat > "$work/dump.tcl" <<TCL
read_db $odb
set block [ord::get_db_block]
set out [open $work/shapes.txt w]
set die [\$block getDieArea]
puts \$out "die [\$die xMin] [\$die yMin] [\$die xMax] [\$die yMax]"
foreach inst [\$block getInsts] {
  set box [\$inst getBBox]
  set kind [[\$inst getMaster] getType]
  puts \$out "inst [\$inst getName] \$kind [\$box xMin] [\$box yMin] [\$box xMax] [\$box yMax]"
}
foreach net [\$block getNets] {
  if {![\$net isSpecial]} continue
  foreach swire [\$net getSWires] {
    foreach wire [\$swire getWires] {
      if {[\$wire isVia]} continue
      puts \$out "stripe [[\$wire getTechLayer] getName] [\$wire xMin] [\$wire yMin] [\$wire xMax] [\$wire yMax]"
    }
  }
}
close \$out
TCL
openroad -exit -no_init -no_splash "$work/dump.tcl" > "$work/dump.log" 2>&1 || { tail "$work/dump.log"; exit 1; }

echo "layout_png: rendering $png"
SHAPES="$work/shapes.txt" PNG="$png" WIDTH="$width" "$PYTHON_EXE" "$(dirname "$0")/layout_png.py"
