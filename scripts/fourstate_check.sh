#!/usr/bin/env bash
# Four-state reset check with Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/fourstate
plant=""
cases="both core axi pulse bist"
usage="usage: $0 [--out DIR] [--cases 'both core axi pulse bist'] [--plant bvalid|bist-gate]"
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --plant) plant=${2:-}; shift 2 || { echo "$usage"; exit 2; } ;;
    --cases) cases=$2; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
case $plant in
  ""|bvalid|bist-gate) ;;
  *) echo "$usage"; exit 2 ;;
esac

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

# Find the tools and the clock gate's cell model
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
cell_models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
for file in $cell_models; do
  [ -s "$file" ] || fail "cell model $file not found (is FLOW_HOME set?)"
done
mkdir -p "$out/rtl"
rm -f "$out"/*.log "$out"/*.vvp

# Copy the AXI port with a cast on its one enum conditional
# Icarus rejects an enum assigned from a conditional of two enum constants, so
# the copy adds state_t'() there. The cast changes no value.
port=rtl/top/icx_axi_port.sv
port_copy=$out/rtl/icx_axi_port.sv
sed 's/state_q <= reg_write ? WRITE_RESPONSE : READ_RESPONSE;/state_q <= state_t'"'"'(reg_write ? WRITE_RESPONSE : READ_RESPONSE);/' \
  $port > "$port_copy"
changed=$(diff $port "$port_copy" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || fail "expected one line to change in the copy of $port, got $changed"

# Plant a fault on request
# bvalid drops the reset of s_axi_bvalid; bist-gate drops the reset value of
# the BIST root gate's enable, so that the gate stays as it powered up.
bist=rtl/top/icx_bist.sv
bist_copy=$bist
if [ "$plant" = bvalid ]; then
  sed -i '0,/^      s_axi_bvalid <= 1'"'"'b0;$/{/^      s_axi_bvalid <= 1'"'"'b0;$/d}' "$port_copy"
  changed=$(diff $port "$port_copy" | grep -c '^[<>]' || true)
  [ "$changed" -eq 3 ] || fail "could not plant the fault in $port_copy"
  echo "fourstate: planted fault, the reset of s_axi_bvalid is removed in $port_copy"
elif [ "$plant" = bist-gate ]; then
  bist_copy=$out/rtl/icx_bist.sv
  sed '0,/^      gate_enable_q <= 1'"'"'b1;$/s//      ;/' $bist > "$bist_copy"
  changed=$(diff $bist "$bist_copy" | grep -c '^>' || true)
  [ "$changed" -eq 1 ] || fail "could not plant the fault in $bist_copy"
  echo "fourstate: planted fault, the reset of gate_enable_q is removed in $bist_copy"
fi

# Compile the design files, SRAM models, clock gate model and bench
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=""
for file in $files; do
  if [ "$file" = "$port" ]; then
    sources="$sources $port_copy"
  elif [ "$file" = "$bist" ]; then
    sources="$sources $bist_copy"
  else
    sources="$sources $file"
  fi
done
echo "fourstate: compiling $(echo $sources | wc -w) design files with iverilog $(iverilog -V 2>&1 | head -1 | awk '{print $4}')"
start=$(date +%s)
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s icx_fourstate_tb \
    $sources model/sram/*.sv $cell_models tb/icx_fourstate_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  fail "compilation, see $out/compile.log"
fi
grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | sed 's/^/fourstate: iverilog: /' || true

# Run each case from an unknown start
failed=0
for test_case in $cases; do
  log=$out/$test_case.log
  status=0
  vvp -n "$out/fourstate.vvp" +case=$test_case 2>&1 | tee "$log" | grep --line-buffered '^fourstate' || status=$?
  if grep -q "^fourstate: case $test_case PASS" "$log" && ! grep -q "FAIL" "$log"; then
    continue
  fi
  echo "fourstate: case $test_case failed, see $log"
  failed=$((failed + 1))
done

elapsed=$(( $(date +%s) - start ))
if [ $failed -gt 0 ]; then
  echo "fourstate: FAIL $failed of $(echo $cases | wc -w) cases (${elapsed} s)"
  exit 1
fi
echo "fourstate: PASS $(echo $cases | wc -w) cases (${elapsed} s)"
