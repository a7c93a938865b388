#!/usr/bin/env bash
# ============================================================================
# run_own_checks.sh : the project's own checks on the final build
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
slice=build/flow_slice
top=build/flow_top/results/asap7/hiz_top/base
views=build/flow_top/slice_views
slice_signoff=build/signoff/hiz_slice
top_signoff=build/signoff/hiz_top
logs=build/own_checks
mkdir -p "$logs"
failed=0

# Each check runs even after another fails. A check passes only when it
# exits with 0 and its last line starts with PASS, so that one that stops
# early or cannot start fails.
run_check() {
  local name=$1
  shift
  local log=$logs/$name.log
  if "$@" > "$log" 2>&1 && tail -n 1 "$log" | grep -q "^PASS"; then
    echo "PASS  $name: $(tail -n 1 "$log")"
  else
    echo "FAIL  $name: $(grep -m1 FAIL "$log" || tail -n 1 "$log") ($log)"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Sign-off outputs of the final build
# ----------------------------------------------------------------------------
# Flat timing and the IR-drop sum read the sign-off command's outputs of
# each level, which must hold the final netlists.
same_netlists() {
  local failures=0
  for pair in "$slice_signoff/layout/final.v $slice/6_final.v" "$top_signoff/layout/final.v $top/6_final.v"; do
    set -- $pair
    if ! cmp -s "$1" "$2"; then
      echo "FAIL: $1 is missing or differs from $2"
      failures=$((failures + 1))
    fi
  done
  [ "$failures" -eq 0 ] && echo "PASS: sign-off outputs hold the final netlists of both levels"
}
run_check signoff_outputs same_netlists

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
run_check scan_shift_slice scripts/scan_shift_sim.sh slice "$slice/6_final.v"
run_check scan_shift_top   scripts/scan_shift_sim.sh top "$top/6_final.v" "$slice/6_final.v"
run_check fourstate        scripts/fourstate_sim.sh
# The bench's twelve runs from eight random start states on the final
# netlists of both levels, the resets at their minimum lengths among them
run_check gate_seeds env GATE_SEEDS_JOBS=6 scripts/gate_seeds.sh

# ----------------------------------------------------------------------------
# Timing and power across the levels
# ----------------------------------------------------------------------------
run_check flat_timing scripts/flat_timing.sh "$top_signoff" "$slice_signoff"
run_check ir_sum      scripts/ir_sum.py "$slice_signoff/report.json" "$top_signoff/report.json"
run_check slvt_share  scripts/slvt_share.tcl "$slice/6_final.v" "$top/6_final.v"

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
run_check slice_floorplan env CHECK_DB="$slice/6_final.odb" CHECK_START_DB="$slice/2_6_scan_swap.odb" \
  CHECK_SETTINGS="flow/common.mk flow/hiz_slice.mk" \
  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl
run_check top_channels  scripts/check_channels.tcl "$top/6_final.odb"
run_check top_floorplan scripts/check_top_floorplan "$top/6_final.odb" flow/hiz_top.mk

# ----------------------------------------------------------------------------
# Withdrawn macro
# ----------------------------------------------------------------------------
run_check withdrawn_macro scripts/check_withdrawn_macro.sh \
  "$slice/1_synth.v" "$slice/6_final.v" "$slice/6_final.gds" \
  "$top/1_2_yosys.v" "$top/6_final.v" "$top/6_final.gds" \
  "$views/hiz_slice.lef" build/platform/asap7

echo "own checks: $failed failed"
[ "$failed" -eq 0 ]
