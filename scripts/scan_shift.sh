#!/usr/bin/env bash
# Scan shift simulation through every chain
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
usage="usage: $0 [--out DIR] [--stitch-log LOG] [--plant cut|gate] tile NETLIST|ODB
       $0 [--out DIR] [--stitch-log LOG] [--plant cut|gate] top NETLIST|ODB TILE_NETLIST|TILE_ODB"
out=""
plant=""
stitch_log=""
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --stitch-log) stitch_log=$2; shift 2 ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done
level=${1:-}
case $level in
  tile) [ $# -eq 2 ] || { echo "$usage"; exit 2; }; design=icx_tile; chains=4 ;;
  top) [ $# -eq 3 ] || { echo "$usage"; exit 2; }; design=icx; chains=36 ;;
  *) echo "$usage"; exit 2 ;;
esac
out=${out:-build/scan/$level}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Find the tools and the platform's cell models
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_models=""
for name in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  [ -s "$cells/asap7sc7p5t_$name.v" ] || fail "cell model $cells/asap7sc7p5t_$name.v not found (is FLOW_HOME set?)"
  cell_models="$cell_models $cells/asap7sc7p5t_$name.v"
done
[ -s "$cells/empty.v" ] || fail "$cells/empty.v not found"
cell_models="$cell_models $cells/empty.v"
mkdir -p "$out"
rm -f "$out"/cell_twins.v "$out"/*_planted.v "$out"/*.log "$out"/scan.vvp "$out"/chains.txt
start=$(date +%s)

# Write a netlist from a database, or take the netlist as given
netlist() {
  local source=$1 name=$2
  [ -s "$source" ] || fail "$source not found"
  case $source in
    *.odb)
      command -v openroad > /dev/null || fail "openroad is not installed"
      echo "read_db $source
write_verilog $out/$name.v" > "$out/write_$name.tcl"
      openroad -threads 1 -no_init -no_splash -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
        || fail "write_verilog from $source, see $out/write_$name.log"
      [ -s "$out/$name.v" ] || fail "no netlist written from $source"
      echo "$out/$name.v"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

level_netlist=$(netlist "$2" $design)
tile_netlist=""
if [ "$level" = top ]; then
  tile_netlist=$(netlist "$3" icx_tile)
fi
echo "scan_shift: $level netlist $level_netlist"
[ "$level" = top ] && echo "scan_shift: tile netlist $tile_netlist"

# Find the stitch report beside a database from the layout flow
if [ -z "$stitch_log" ] && [[ "$2" == *.odb ]]; then
  candidate=$(dirname "$2" | sed 's#/results/#/logs/#')/3_3_place_gp.log
  if [ -s "$candidate" ] && grep -q "FLW-0936" "$candidate"; then
    stitch_log=$candidate
  fi
fi
if [ -n "$stitch_log" ]; then
  echo "scan_shift: stitch report $stitch_log"
else
  echo "scan_shift: no stitch report given, chain lengths are checked against the netlist only"
fi

cell_args=""
for file in $cell_models; do
  cell_args="$cell_args --cells $file"
done

# Plant a fault in a copy of the level's netlist on request
if [ -n "$plant" ]; then
  python3 -u scripts/scan_trace.py --level $level --top $design --chains $chains $cell_args \
      --netlist "$level_netlist" ${tile_netlist:+--netlist "$tile_netlist"} \
      --plant "$plant" --plant-output "$out/${design}_planted.v" || fail "could not plant the fault"
  level_netlist=$out/${design}_planted.v
fi
netlists="$level_netlist $tile_netlist"

# Trace every chain from its scan input
trace_status=0
python3 -u scripts/scan_trace.py --level $level --top $design --chains $chains $cell_args \
    --netlist "$level_netlist" ${tile_netlist:+--netlist "$tile_netlist"} ${stitch_log:+--stitch-log "$stitch_log"} \
    --chain-file "$out/chains.txt" --wrappers "$out/cell_twins.v" | tee "$out/trace.log" || trace_status=$?
[ -s "$out/chains.txt" ] || fail "the trace wrote no chain table"
longest=$(awk '{ if ($2 > longest) longest = $2 } END { print longest + 0 }' "$out/chains.txt")
[ "$longest" -gt 0 ] || fail "no chain traced, nothing to simulate"
cycles=$((2 * longest + 64))

# Compile the netlists with the cell models
top_define=""
sram_models=""
if [ "$level" = top ]; then
  top_define="-DSCAN_TOP_LEVEL"
  sram_models=$(ls model/sram/*.sv)
fi
echo "scan_shift: compiling with iverilog, $cycles shift cycles"
if ! iverilog -g2012 -o "$out/scan.vvp" -s icx_scan_tb -DSCAN_DUT=$design $top_define \
    -Picx_scan_tb.CHAINS=$chains -Picx_scan_tb.CYCLES=$cycles \
    $cell_models "$out/cell_twins.v" $sram_models $netlists tb/icx_scan_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  fail "compilation, see $out/compile.log"
fi
compiled=$(date +%s)

# Shift and compare
sim_status=0
vvp -n "$out/scan.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/simulation.log" | grep --line-buffered '^scan_shift' \
  || sim_status=$?
finished=$(date +%s)
grep -q "^scan_shift: simulation PASS" "$out/simulation.log" || sim_status=1

echo "scan_shift: trace and compile $((compiled - start)) s, simulation $((finished - compiled)) s"
if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ]; then
  echo "scan_shift: FAIL $level (trace $([ $trace_status -eq 0 ] && echo passed || echo failed)," \
       "simulation $([ $sim_status -eq 0 ] && echo passed || echo failed))"
  exit 1
fi
echo "scan_shift: PASS $level, $chains chains"
