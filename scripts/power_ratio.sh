#!/usr/bin/env bash
# Idle and partial-load power against full load
#
# Usage: scripts/power_ratio.sh --tile-netlist V --tile-spef SPEF
#          --top-netlist V --top-spef SPEF [--out DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/power
tile_netlist=""
tile_spef=""
top_netlist=""
top_spef=""
while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "power_ratio: FAIL $1 needs a value"
    exit 1
  fi
  case $1 in
    --tile-netlist) tile_netlist=$2 ;;
    --tile-spef) tile_spef=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --out) out=$2 ;;
    *) echo "power_ratio: FAIL unknown argument $1"; exit 1 ;;
  esac
  shift 2
done
idle_target=15
partial_target=40

# Check the inputs
for pair in "tile netlist:$tile_netlist" "tile parasitics:$tile_spef" "top netlist:$top_netlist" "top parasitics:$top_spef"; do
  file=${pair#*:}
  if [ -z "$file" ]; then
    echo "power_ratio: FAIL no ${pair%%:*} given"
    exit 1
  fi
  if [ ! -s "$file" ]; then
    echo "power_ratio: FAIL ${pair%%:*} $file is missing or empty"
    exit 1
  fi
done
for tool in verilator sta jq bc; do
  command -v $tool > /dev/null || { echo "power_ratio: FAIL $tool not found"; exit 1; }
done
sim=$out/sim
mkdir -p "$sim"

# Write the clock-gate cell model and the dump window
# The RTL instantiates the kit's ICG cell directly, and the platform ships no
# simulation model of it.
cat > "$sim/cells.sv.new" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
cat > "$sim/window.sv.new" <<'EOF'
module power_window;
  timeunit 1ns;
  timeprecision 1ps;
  real from_ns;
  real to_ns;
  string file_name;
  initial begin
    if ($value$plusargs("power_saif=%s", file_name)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("power_window: window not given");
        $finish(1);
      end
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, icx_tb.dut);
      #(to_ns - from_ns);
      $display("power_window: closed at %0.3f ns", $realtime);
      $finish(0);
    end
  end
endmodule
EOF
for name in cells window; do
  if cmp -s "$sim/$name.sv.new" "$sim/$name.sv"; then
    rm "$sim/$name.sv.new"
  else
    mv "$sim/$name.sv.new" "$sim/$name.sv"
  fi
done

# Build the RTL testbench with SAIF tracing
sources="$sim/cells.sv model/sram/fakeram_256x128.sv model/sram/fakeram7_256x32.sv"
sources="$sources $(jq -r '.files[], .bench.files[]' design.json | tr '\n' ' ') $sim/window.sv"
bench=$sim/obj/bench
if [ ! -x "$bench" ] || [ -n "$(find $sources -newer "$bench" 2>/dev/null)" ]; then
  echo "power_ratio: building the RTL testbench (about 8 minutes on one core)"
  rm -rf "$sim/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MULTITOP -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -j 1 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      -Mdir "$sim/obj" -o bench $sources > "$sim/build.log" 2>&1; then
    tail -20 "$sim/build.log"
    echo "power_ratio: FAIL testbench build, see $sim/build.log"
    exit 1
  fi
fi

# Simulate each workload, then dump its window
declare -A window_ns
for workload in workload idle partial; do
  plusargs=$(jq -r --arg test "+test=$workload" '.bench.plusargs[] | select(. == $test or startswith($test + " "))' design.json)
  if [ -z "$plusargs" ]; then
    echo "power_ratio: FAIL no $workload run in design.json"
    exit 1
  fi
  echo "power_ratio: $workload simulating ($plusargs)"
  log=$sim/$workload.log
  # shellcheck disable=SC2086
  "$bench" +verilator+seed+1 $plusargs > "$log" 2>&1
  status=$?
  start=$(awk '/^FIGURE window_start_ns/ {print $3}' "$log")
  end=$(awk '/^FIGURE window_end_ns/ {print $3}' "$log")
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || [ -z "$start" ] || [ -z "$end" ]; then
    echo "power_ratio: FAIL $workload run (exit $status, window '$start' to '$end'), see $log"
    exit 1
  fi
  echo "power_ratio: $workload window $start to $end ns, dumping"
  saif=$sim/$workload.saif
  rm -f "$saif"
  # shellcheck disable=SC2086
  "$bench" +verilator+seed+1 $plusargs +power_saif="$saif" +power_from_ns="$start" +power_to_ns="$end" \
    > "$sim/${workload}_dump.log" 2>&1
  if ! grep -q "^power_window: closed" "$sim/${workload}_dump.log" || [ ! -s "$saif" ]; then
    echo "power_ratio: FAIL $workload dump, see $sim/${workload}_dump.log"
    exit 1
  fi
  window_ns[$workload]=$(echo "$end - $start" | bc -l)
  echo "$start $end" > "$sim/$workload.window"
done

# Compute each window's power on the netlists
# The full-load run also lists every cell's power, which the IR maps read.
declare -A standard
rm -f "$out/results.txt.new"
for workload in workload idle partial; do
  echo "power_ratio: $workload power on the netlists"
  log=$out/$workload.log
  instances=""
  [ $workload = workload ] && instances=$out/full_load_instances.txt
  SAIF=$sim/$workload.saif WINDOW_NS=${window_ns[$workload]} WORKLOAD=$workload SDC=constraints/icx_func.sdc \
    TILE_NETLIST=$tile_netlist TILE_SPEF=$tile_spef TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef INSTANCES=$instances \
    sta -no_init -no_splash -threads 1 -exit scripts/power_ratio.tcl > "$log" 2>&1
  status=$?
  grep "^power_ratio:" "$log"
  result=$(grep "^RESULT $workload " "$log")
  levels=$(grep -c "^LEVEL $workload " "$log")
  if [ $status -ne 0 ] || [ -z "$result" ] || [ "$levels" -ne 9 ]; then
    echo "power_ratio: FAIL $workload power (exit $status, $levels level lines), see $log"
    exit 1
  fi
  standard[$workload]=$(echo "$result" | awk '{print $4}')
  grep "^LEVEL $workload " "$log" >> "$out/results.txt.new"
  echo "$result" >> "$out/results.txt.new"
done
mv "$out/results.txt.new" "$out/results.txt"

# Report each level
echo
echo "Power by level in mW, typical corner, from $top_netlist and $tile_netlist"
echo "Standard cells are logic and clock network, leakage is part of them, and the SRAMs come from their typical view."
printf "  %-9s %-8s %9s %9s %9s %9s %9s %9s\n" Workload Level logic clock standard leakage SRAMs total
for workload in workload idle partial; do
  awk -v workload=$workload '
    $1 == "LEVEL" && $2 == workload {
      printf "  %-9s %-8s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f\n", workload, $3, $5, $7, $9, $11, $13, $15
      if ($3 != "top") {
        for (field = 5; field <= 15; field += 2) tiles[field] += $field
      }
      for (field = 5; field <= 15; field += 2) unit[field] += $field
    }
    END {
      printf "  %-9s %-8s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f\n", workload, "tiles", tiles[5], tiles[7], tiles[9], tiles[11], tiles[13], tiles[15]
      printf "  %-9s %-8s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f\n", workload, "unit", unit[5], unit[7], unit[9], unit[11], unit[13], unit[15]
    }' "$out/results.txt"
done

# Report the ratios
idle_pct=$(echo "100 * ${standard[idle]} / ${standard[workload]}" | bc -l)
partial_pct=$(echo "100 * ${standard[partial]} / ${standard[workload]}" | bc -l)
idle_result=$(echo "$idle_pct <= $idle_target" | bc -l | sed 's/1/PASS/; s/0/FAIL/')
partial_result=$(echo "$partial_pct <= $partial_target" | bc -l | sed 's/1/PASS/; s/0/FAIL/')
echo
echo "Standard-cell power of the unit against full load"
printf "  %-10s %10s %10s %12s %8s %8s\n" Workload "window ns" "power mW" "of full load" target result
printf "  %-10s %10.1f %10.4f %12s %8s %8s\n" workload "${window_ns[workload]}" "${standard[workload]}" "100.0%" "" ""
printf "  %-10s %10.1f %10.4f %11.1f%% %8s %8s\n" idle "${window_ns[idle]}" "${standard[idle]}" "$idle_pct" "<=$idle_target%" "$idle_result"
printf "  %-10s %10.1f %10.4f %11.1f%% %8s %8s\n" partial "${window_ns[partial]}" "${standard[partial]}" "$partial_pct" "<=$partial_target%" "$partial_result"
echo

if [ "$idle_result" != PASS ] || [ "$partial_result" != PASS ]; then
  echo "power_ratio: FAIL"
  exit 1
fi
echo "power_ratio: PASS"
