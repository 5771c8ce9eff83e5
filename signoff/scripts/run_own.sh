#!/usr/bin/env bash
# ============================================================================
# run_own.sh  Run the project's own sign-off scripts
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

scripts=signoff/scripts
out=${OWN_OUT:-build/own}
pending=${OWN_PENDING:-signoff/pending}
mkdir -p "$out/logs"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

platform=$FLOW_HOME/platforms/asap7
results=${OWN_RESULTS:-build/pnr/results/asap7/cxlsa/base}
macros="fakeram_256x128 fakeram7_64x256 fakeregfile_128x64"

cell_lefs="$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
cell_lefs="$cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
macro_lefs=$(for name in $macros; do echo "$platform/lef/$name.lef"; done)

# Libraries
# The Makefile states the layout's libraries for each corner, and every script
# here reads exactly those. A run without them, or with a file that is missing
# or repeats a library or a cell, stops before any script.
python3 $scripts/libraries.py slow typical fast || exit 2

export TREE_DEF=${TREE_DEF:-$results/6_final.def}
export TREE_LEFS=${TREE_LEFS:-$(echo "$platform/lef/asap7_tech_1x_201209.lef" $cell_lefs $macro_lefs)}
export TREE_LIBS_SLOW=$OWN_LIBS_SLOW
export TREE_LIBS_FAST=$OWN_LIBS_FAST
export TREE_SDC_DIR=${TREE_SDC_DIR:-flow/sdc}
export TREE_OUT=${TREE_OUT:-$out/clock_tree}
export TREE_THREADS=${TREE_THREADS:-1}
for corner in SLOW FAST; do
  variable=TREE_SPEF_$corner
  if [ -z "${!variable:-}" ] && [ -f "$results/6_final.spef" ]; then
    export "$variable=$results/6_final.spef"
  fi
done

placed_def=${AREA_DEF:-$results/3_3_place_gp.def}
area_lefs=${AREA_LEFS:-$(echo $cell_lefs $macro_lefs)}
netlist=${SCAN_NETLIST:-$results/6_final.v}
views=${OWN_VIEWS:-build/views}

# ----------------------------------------------------------------------------
# Scripts
# ----------------------------------------------------------------------------

passed=0
failed=0
open=0
failures=()

# A script that fails on its figures, not on an error, and whose row already
# stands in the pending list is open, not failed, and its row is kept as
# written
declare -A listed
if [ -f "$pending" ]; then
  while IFS= read -r row; do
    key=${row%%[[:space:]]*}
    [[ $key == own_* ]] && listed[$key]=$row
  done < "$pending"
fi

# OWN_ONLY names the scripts of a partial run, which leaves the pending list
# as it is
only=${OWN_ONLY:-}

run() {
  local key=$1
  shift
  if [ -n "$only" ] && [[ " $only " != *" $key "* ]]; then
    return
  fi
  local log=$out/logs/$key.log
  echo "== $key"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(FIGURE|ERROR)' "$log"
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
  elif [ $status -eq 1 ] && [ -n "${listed[$key]:-}" ] && ! grep -q '^ERROR' "$log"; then
    open=$((open + 1))
    failures+=("${listed[$key]}")
    echo "open: ${listed[$key]}"
  else
    failed=$((failed + 1))
    local cause
    cause=$(grep -m3 -E '^(FIGURE .* FAIL|ERROR)' "$log" |
            sed -E 's/^FIGURE ([^ ]+) ([^ ]+) ([^ ]+) FAIL.*/\1 \2 against \3/; s/^ERROR //' |
            awk 'NR > 1 { printf "; " } { printf "%s", $0 }')
    failures+=("$key  ${cause:-exit status $status, see $log}")
  fi
}

run own_clock_tree openroad -no_init -no_splash -threads "$TREE_THREADS" -exit $scripts/clock_tree.tcl
run own_area_vt python3 $scripts/area_vt.py --def "$placed_def" --lef $area_lefs
run own_scan_shift python3 $scripts/scan_shift.py --netlist "$netlist" --macros tb/macros/*.sv --work "$out/scan"
run own_four_state python3 $scripts/four_state.py --design "${OWN_DESIGN:-design.json}" --work "$out/four_state"
run own_root_edges openroad -no_init -no_splash -threads 1 -exit $scripts/root_edges.tcl
run own_timing_models python3 $scripts/timing_models.py --views "$views" --def "$results/6_final.def" \
  --spef "$results/6_final.spef" --work "$out/timing_models"
run own_abstract python3 $scripts/abstract_check.py --lef "$views/cxlsa.lef" --def "$results/6_final.def" \
  --gds "$views/cxlsa.gds"

# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

# Only this script's own rows are replaced; rows of other checks stay.
if [ -z "$only" ] && { [ -f "$pending" ] || [ ${#failures[@]} -gt 0 ]; }; then
  touch "$pending"
  grep -v -E '^own_(clock_tree|area_vt|scan_shift|four_state|root_edges|timing_models|abstract)[[:space:]]' "$pending" > "$pending.new"
  for row in "${failures[@]}"; do
    echo "$row" >> "$pending.new"
  done
  mv "$pending.new" "$pending"
fi

if [ -n "$only" ] && [ $((passed + open + failed)) -eq 0 ]; then
  echo "ERROR OWN_ONLY names no script: $only"
  exit 2
fi

echo "$passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
