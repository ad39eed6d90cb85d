#!/usr/bin/env bash
# Hand-off views of both levels
#
# Usage: scripts/handoff.sh [views|compare]
# Sources, folders and commits come from the environment (see the defaults
# below); TILE_COMMIT, TILE_SIGNOFF_COMMIT, TOP_COMMIT and TOP_SIGNOFF_COMMIT
# have none, because no build records the checkout that made it.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
mode=${1:-views}
out=$(realpath -m "${HANDOFF_DIR:-$root/build/handoff}")
threads=${HANDOFF_THREADS:-1}

tile_odb=${TILE_ODB:-$root/build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.odb}
tile_gds=${TILE_GDS:-$root/build/flow/icx_tile/results/asap7/icx_tile/eco/6_final.gds}
tile_signoff=${TILE_SIGNOFF:-$root/build/signoff/icx_tile_eco}
tile_fallback=${TILE_SIGNOFF_FALLBACK:-$root/build/signoff/icx_tile}
tile_config=${TILE_CONFIG:-$root/signoff/icx_tile.toml}
top_odb=${TOP_ODB:-$root/build/flow/icx/results/asap7/icx/base/6_final.odb}
top_gds=${TOP_GDS:-$root/build/flow/icx/results/asap7/icx/base/6_final.gds}
top_signoff=${TOP_SIGNOFF:-$root/build/signoff/icx}
top_config=${TOP_CONFIG:-$root/signoff/icx.toml}

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

sha() {
  sha256sum "$1" | cut -d' ' -f1
}

for tool in openroad sta python3 sha256sum column git; do
  command -v "$tool" > /dev/null || fail "no $tool on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"

corners="slow:SS typical:TT fast:FF"

# Compare the tile's Liberty with flat timing, from the views already written
if [ "$mode" = compare ]; then
  [ -s "$out/manifest.txt" ] || fail "no manifest in $out; write the views first"
  mkdir -p "$out/compare"
  status=0
  for pair in slow:SS fast:FF; do
    corner=${pair%:*}
    for file in lib/icx_tile_$corner.lib netlist/icx.v netlist/icx_tile.v spef/icx_$corner.spef spef/icx_tile_$corner.spef; do
      [ -s "$out/$file" ] || fail "no $out/$file"
    done
    paths=$out/compare/paths_$corner.txt
    rm -f "$paths"
    for view in liberty flat; do
      echo "handoff: comparing at $corner, $view view"
      log=$out/compare/${view}_$corner.log
      result=0
      VIEW=$view CORNER=$corner PATHS=$paths \
        TILE_LIB="$out/lib/icx_tile_$corner.lib" \
        TILE_NETLIST="$out/netlist/icx_tile.v" TILE_SPEF="$out/spef/icx_tile_$corner.spef" \
        TOP_NETLIST="$out/netlist/icx.v" TOP_SPEF="$out/spef/icx_$corner.spef" \
        sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_compare.tcl" > "$log" 2>&1 || result=1
      grep -q '^handoff_compare: \(PASS\|wrote\|FAIL\)' "$log" || { tail -5 "$log"; fail "$view view at $corner ended without a result, see $log"; }
      if [ $result -ne 0 ]; then
        status=1
      fi
      if [ $view = liberty ] && [ $result -ne 0 ]; then
        grep '^handoff_compare: FAIL' "$log"
        continue 2
      fi
    done
    if grep -q '^Tile Liberty against flat timing' "$log"; then
      sed -n '/^Tile Liberty against flat timing/,/^handoff_compare: /p' "$log" | tee "$out/compare/compare_$corner.txt"
    else
      grep '^handoff_compare: FAIL' "$log" || true
    fi
  done
  if [ $status -ne 0 ]; then
    echo "handoff: FAIL the comparison, see $out/compare"
    exit 1
  fi
  echo "handoff: comparison in $out/compare"
  exit 0
fi
[ "$mode" = views ] || fail "unknown mode '$mode', use views or compare"

# Check the sources
echo "handoff: checking the sources"
missing=0
for file in "$tile_odb" "$tile_gds" "$tile_config" "$tile_signoff/report.json" "$tile_signoff/layout/final.v" \
            "$top_odb" "$top_gds" "$top_config" "$top_signoff/report.json" "$top_signoff/layout/final.v" \
            "$root/flow/tile/abstract.tcl"; do
  if [ ! -s "$file" ]; then
    echo "handoff: FAIL missing source $file"
    missing=1
  fi
done
for pair in $corners; do
  tag=${pair#*:}
  if [ ! -s "$top_signoff/parasitics/$tag.spef" ]; then
    echo "handoff: FAIL missing source $top_signoff/parasitics/$tag.spef"
    missing=1
  fi
  if [ ! -s "$tile_signoff/parasitics/$tag.spef" ] && [ ! -s "$tile_fallback/parasitics/$tag.spef" ]; then
    echo "handoff: FAIL missing source $tile_signoff/parasitics/$tag.spef, and none in $tile_fallback"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

# Check the commits
for name in TILE_COMMIT TILE_SIGNOFF_COMMIT TOP_COMMIT TOP_SIGNOFF_COMMIT; do
  value=${!name:-}
  [ -n "$value" ] || fail "$name not set: name the commit that made the database or ran its sign-off"
  git -C "$root" cat-file -e "$value^{commit}" 2> /dev/null || fail "$name $value is no commit of this repository"
done
head=$(git -C "$root" rev-parse --short HEAD)
used=(scripts/handoff.sh flow/tile/abstract.tcl flow/common/timing_session.tcl constraints "${tile_config#$root/}" "${top_config#$root/}")
if [ -n "$(git -C "$root" --no-optional-locks status --porcelain -- "${used[@]}")" ]; then
  head="$head+modified"
fi

# Read the modes of each level
modes() {
  python3 - "$1" << 'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for mode in config.get("mode", []):
    for sdc in mode.get("sdc", []):
        print(mode["name"], sdc)
EOF
}
tile_modes=$(modes "$tile_config") || fail "cannot read the modes of $tile_config"
top_modes=$(modes "$top_config") || fail "cannot read the modes of $top_config"
[ -n "$tile_modes" ] || fail "$tile_config names no mode"
[ -n "$top_modes" ] || fail "$top_config names no mode"

# Look up what a sign-off run read, by file
judged() {
  python3 - "$root" "$1/report.json" "$2" << 'EOF'
import json, os, sys
root, report, wanted = sys.argv[1:]
with open(report) as handle:
    inputs = json.load(handle)["inputs"]
for key, digest in inputs.items():
    if os.path.realpath(os.path.join(root, key)) == os.path.realpath(wanted):
        print(digest)
        break
EOF
}

# Name the view of the same file name that a sign-off run read, if any
read_alike() {
  python3 - "$1/report.json" "$2" << 'EOF'
import json, os, sys
report, wanted = sys.argv[1:]
with open(report) as handle:
    inputs = json.load(handle)["inputs"]
for key, digest in inputs.items():
    if os.path.basename(key) == os.path.basename(wanted):
        print(key, digest)
        break
EOF
}

compare_read() {
  local file=$1 key="" digest=""
  read -r key digest <<< "$(read_alike "$top_signoff" "$out/$file")" || true
  if [ -z "$key" ]; then
    echo "not read by ${top_signoff#$root/}"
  elif [ "$digest" = "$(sha "$out/$file")" ]; then
    echo "same as the $key that ${top_signoff#$root/} read"
  else
    echo "differs from the $key that ${top_signoff#$root/} read"
  fi
}

check_judged() {
  local run=$1 file=$2 read
  read=$(judged "$run" "$file") || fail "cannot read $run/report.json"
  [ -n "$read" ] || fail "$file is not among the inputs of $run"
  [ "$read" = "$(sha "$file")" ] || fail "$file differs from the one that $run read"
}

echo "handoff: checking the databases and constraints against their sign-off runs"
check_judged "$tile_signoff" "$tile_odb"
check_judged "$tile_signoff" "$tile_gds"
check_judged "$top_signoff" "$top_odb"
check_judged "$top_signoff" "$top_gds"
while read -r name sdc; do
  check_judged "$tile_signoff" "$root/$sdc"
done <<< "$tile_modes"
while read -r name sdc; do
  check_judged "$top_signoff" "$root/$sdc"
done <<< "$top_modes"

# Start from an empty folder
# Only a folder that is empty or holds an earlier hand-off is emptied.
if [ -e "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -e "$out/manifest.txt" ]; then
  fail "$out holds files but no manifest; name an empty folder in HANDOFF_DIR"
fi
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,work}
rows=$out/work/manifest.tsv
printf 'view\tfile\tsha256\tsource\trun\tcommit\tnote\n' > "$rows"

record() {
  local view=$1 file=$2 source=$3 run=$4 commit=$5 note=${6:--}
  [ -s "$out/$file" ] || fail "$view: $out/$file is missing or empty"
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$view" "$file" "$(sha "$out/$file")" \
    "${source#$root/}" "${run#$root/}" "$commit" "$note" >> "$rows"
}

copy() {
  local view=$1 source=$2 file=$3 run=$4 commit=$5 note=${6:-}
  echo "handoff: $view"
  cp "$source" "$out/$file"
  [ "$(sha "$source")" = "$(sha "$out/$file")" ] || fail "$view: the copy of $source differs"
  record "$view" "$file" "$source" "$run" "$commit" "$note"
}

# Copy the layouts and netlists
copy "tile GDS" "$tile_gds" gds/icx_tile.gds "$tile_signoff" "$TILE_COMMIT"
copy "top GDS" "$top_gds" gds/icx.gds "$top_signoff" "$TOP_COMMIT"
copy "tile netlist" "$tile_signoff/layout/final.v" netlist/icx_tile.v "$tile_signoff" "$TILE_SIGNOFF_COMMIT" \
  "exported by the sign-off run from ${tile_odb#$root/}"
copy "top netlist" "$top_signoff/layout/final.v" netlist/icx.v "$top_signoff" "$TOP_SIGNOFF_COMMIT" \
  "exported by the sign-off run from ${top_odb#$root/}"

# Copy the parasitics of each corner
for pair in $corners; do
  corner=${pair%:*}
  tag=${pair#*:}
  copy "top SPEF $corner" "$top_signoff/parasitics/$tag.spef" spef/icx_$corner.spef "$top_signoff" "$TOP_SIGNOFF_COMMIT"
  if [ -s "$tile_signoff/parasitics/$tag.spef" ]; then
    copy "tile SPEF $corner" "$tile_signoff/parasitics/$tag.spef" spef/icx_tile_$corner.spef \
      "$tile_signoff" "$TILE_SIGNOFF_COMMIT"
  else
    if [ "$(judged "$tile_fallback" "$tile_odb" 2> /dev/null)" = "$(sha "$tile_odb")" ]; then
      same="of the same database"
    else
      same="of another database than ${tile_odb#$root/}"
    fi
    echo "handoff: WARN no $tag parasitics in $tile_signoff, taking those of $tile_fallback, $same"
    copy "tile SPEF $corner" "$tile_fallback/parasitics/$tag.spef" spef/icx_tile_$corner.spef \
      "$tile_fallback" "${TILE_FALLBACK_COMMIT:-not given}" "fallback: ${tile_signoff#$root/} has no $tag.spef; $same"
  fi
done

# Copy the constraints of each mode
while read -r name sdc; do
  copy "tile SDC $name" "$root/$sdc" "sdc/$(basename "$sdc")" "$tile_signoff" "$head" \
    "sources /opt/signoff/sdc.tcl for at_mean_arrival"
done <<< "$tile_modes"
while read -r name sdc; do
  copy "top SDC $name" "$root/$sdc" "sdc/$(basename "$sdc")" "$top_signoff" "$head" \
    "sources /opt/signoff/sdc.tcl for at_mean_arrival"
done <<< "$top_modes"

# Write the tile's functional SDC without the clock port's driver
# write_timing_model folds a driving cell into every arc from the clock pin,
# and the top's tree drives that pin, so the line is dropped from a copy.
tile_func_sdc=$(awk '$1 == "func" {print $2; exit}' <<< "$tile_modes")
[ -n "$tile_func_sdc" ] || fail "$tile_config has no func mode"
abstract_sdc=work/$(basename "$tile_func_sdc" .sdc)_abstract.sdc
awk '/^[[:space:]]*set_driving_cell[[:space:]].*\[get_ports clk\]/ {removed++; next} {print}
     END {print removed + 0 > "/dev/stderr"}' "$root/$tile_func_sdc" > "$out/$abstract_sdc" 2> "$out/work/removed.txt"
removed=$(cat "$out/work/removed.txt")
if [ "$removed" -gt 0 ]; then
  note="copy of $tile_func_sdc with the clock's set_driving_cell line removed ($removed line)"
else
  note="copy of $tile_func_sdc, which has no set_driving_cell on clk"
fi
echo "handoff: $note"
record "tile SDC for the views" "$abstract_sdc" "$root/$tile_func_sdc" "$tile_signoff" "$head" "$note"

# Write the tile's LEF and Liberty, one corner a session
# A session with several corners writes the slow delays into the fast view.
for pair in $corners; do
  corner=${pair%:*}
  echo "handoff: tile Liberty $corner"
  log=$out/work/abstract_$corner.log
  if ! PROJECT_ROOT="$root" ODB="$tile_odb" SDC="$out/$abstract_sdc" CORNER=$corner \
      SPEF="$out/spef/icx_tile_$corner.spef" CLOCK_TREE_BUILT=1 \
      ICX_CONSTRAINTS_DIR="$root/constraints" ABSTRACT_DIR="$out/work" \
      openroad -exit -no_init -no_splash -threads "$threads" "$root/flow/tile/abstract.tcl" > "$log" 2>&1; then
    tail -20 "$log"
    fail "tile Liberty $corner, see $log"
  fi
  if grep -q '^\[ERROR\|^Error' "$log"; then
    grep '^\[ERROR\|^Error' "$log"
    fail "tile Liberty $corner, see $log"
  fi
  grep -q "^abstract: $corner done in" "$log" || fail "tile Liberty $corner ended without finishing, see $log"
  mv "$out/work/icx_tile_$corner.lib" "$out/lib/icx_tile_$corner.lib" || fail "no Liberty written at $corner"
  grep -q "library *( *icx_tile_$corner *)" "$out/lib/icx_tile_$corner.lib" || fail "icx_tile_$corner.lib has no library icx_tile_$corner"
  grep -q 'cell *( *"\?icx_tile"\? *)' "$out/lib/icx_tile_$corner.lib" || fail "icx_tile_$corner.lib has no cell icx_tile"
  record "tile Liberty $corner" "lib/icx_tile_$corner.lib" "$tile_odb" "$tile_signoff" "$head" \
    "from spef/icx_tile_$corner.spef and $abstract_sdc; $(compare_read lib/icx_tile_$corner.lib)"
done
mv "$out/work/icx_tile.lef" "$out/lef/icx_tile.lef" || fail "no LEF written"
grep -q '^MACRO icx_tile$' "$out/lef/icx_tile.lef" || fail "icx_tile.lef has no MACRO icx_tile"
record "tile LEF" lef/icx_tile.lef "$tile_odb" "$tile_signoff" "$head" \
  "written in the slow session; $(compare_read lef/icx_tile.lef)"

# Write the manifest
{
  echo "Hand-off views of icx and icx_tile"
  echo "written $(date -u '+%Y-%m-%d %H:%M UTC') from checkout $head"
  echo "tile database ${tile_odb#$root/} ($TILE_COMMIT), sign-off run ${tile_signoff#$root/} ($TILE_SIGNOFF_COMMIT)"
  echo "top database ${top_odb#$root/} ($TOP_COMMIT), sign-off run ${top_signoff#$root/} ($TOP_SIGNOFF_COMMIT)"
  echo "Every database, GDS and SDC below is the one that its sign-off run read (sha256 of report.json inputs)."
  echo
  column -t -s $'\t' "$rows"
} > "$out/manifest.txt"
echo "handoff: wrote $(($(wc -l < "$rows") - 1)) views and $out/manifest.txt"
