#!/usr/bin/env bash
# ============================================================================
# test_checks.sh : each own check fails on its bad input
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
slice_build=build/flow_slice
views=build/flow_top/slice_views
tech=build/platform/asap7/lef/asap7_tech_1x_201209.lef
cells=build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
passed=0
failed=0

# A check passes this test only when it exits non-zero and says FAIL
expect_failure() {
  local name=$1
  shift
  local log=build/test_checks/$name.log
  mkdir -p build/test_checks
  if "$@" > "$log" 2>&1; then
    echo "MISS: $name accepted its bad input ($log)"
    failed=$((failed + 1))
  elif ! grep -q "FAIL" "$log"; then
    echo "MISS: $name stopped without a FAIL line ($log)"
    failed=$((failed + 1))
  else
    echo "ok: $name fails on its bad input: $(grep -m1 FAIL "$log")"
    passed=$((passed + 1))
  fi
}

# Inputs that the flow builds
for file in "$slice_build/3_place.odb" "$slice_build/2_6_scan_swap.odb" "$views/hiz_slice.lef" "$tech" "$cells"; do
  if [ ! -f "$file" ]; then
    echo "MISS: $file is missing, so the checks cannot be tested"
    exit 1
  fi
done

expect_failure withdrawn_macro \
  scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro_bad.v

expect_failure slice_floorplan \
  env CHECK_DB="$slice_build/3_place.odb" CHECK_START_DB="$slice_build/2_6_scan_swap.odb" \
      CHECK_SETTINGS="flow/common.mk flow/hiz_slice.mk tests/cases/floorplan_bad_layer.mk" \
      openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# Routed-stage faults written into the placed slice
cases=build/test_checks/slice_floorplan
rm -rf "$cases"
tests/cases/make_slice_floorplan_case.tcl "$slice_build/3_place.odb" "$cases" > build/test_checks/slice_floorplan_case.log 2>&1

expect_failure slice_floorplan_wire \
  env CHECK_DB="$cases/wire_high.odb" CHECK_START_DB="$slice_build/2_6_scan_swap.odb" \
      CHECK_SETTINGS="flow/common.mk flow/hiz_slice.mk" \
      openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

expect_failure slice_floorplan_chain \
  env CHECK_DB="$cases/chain_split.odb" CHECK_START_DB="$slice_build/2_6_scan_swap.odb" \
      CHECK_SETTINGS="flow/common.mk flow/hiz_slice.mk" \
      openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

expect_failure top_channels \
  scripts/check_channels.tcl tests/cases/top_channels_wide.def "$tech" "$views/hiz_slice.lef"

expect_failure top_floorplan \
  scripts/check_top_floorplan tests/cases/top_floorplan_bad.def flow/hiz_top.mk "$tech" "$views/hiz_slice.lef"

expect_failure top_floorplan_routed \
  scripts/check_top_floorplan tests/cases/top_floorplan_routed_bad.def flow/hiz_top.mk \
    "$tech" "$cells" "$views/hiz_slice.lef"

expect_failure scan_shift \
  scripts/scan_shift_sim.sh slice tests/cases/scan_chain_broken.v

expect_failure fourstate \
  scripts/fourstate_sim.sh tests/cases/fourstate_reset_sync_open.sv

expect_failure flat_timing \
  bash -c 'tests/cases/make_flat_timing_case.py build/test_checks/flat_timing &&
           for run in func/SS func/FF shift/SS shift/FF; do
             mkdir -p build/test_checks/flat_timing/hiz_top/timing/$run &&
             cp tests/cases/flat_timing_tight.sdc build/test_checks/flat_timing/hiz_top/timing/$run/effective.sdc || exit 1
           done &&
           FLAT_LOGS=build/test_checks/flat_timing/logs \
           scripts/flat_timing.sh build/test_checks/flat_timing/hiz_top build/test_checks/flat_timing/hiz_slice'

expect_failure flat_timing_unclocked \
  bash -c 'rm -rf build/test_checks/flat_timing_unclocked &&
           tests/cases/make_flat_timing_case.py build/test_checks/flat_timing_unclocked &&
           for run in func/SS func/FF shift/SS shift/FF; do
             mkdir -p build/test_checks/flat_timing_unclocked/hiz_top/timing/$run &&
             cp tests/cases/flat_timing_unclocked.sdc build/test_checks/flat_timing_unclocked/hiz_top/timing/$run/effective.sdc || exit 1
           done &&
           FLAT_LOGS=build/test_checks/flat_timing_unclocked/logs \
           scripts/flat_timing.sh build/test_checks/flat_timing_unclocked/hiz_top build/test_checks/flat_timing_unclocked/hiz_slice'

expect_failure flat_timing_no_sdc \
  bash -c 'rm -rf build/test_checks/flat_timing_no_sdc &&
           tests/cases/make_flat_timing_case.py build/test_checks/flat_timing_no_sdc &&
           FLAT_LOGS=build/test_checks/flat_timing_no_sdc/logs \
           scripts/flat_timing.sh build/test_checks/flat_timing_no_sdc/hiz_top build/test_checks/flat_timing_no_sdc/hiz_slice'

expect_failure ir_sum \
  scripts/ir_sum.py tests/cases/ir_report_high_slice.json tests/cases/ir_report_high_top.json

expect_failure slvt_share \
  scripts/slvt_share.tcl tests/cases/slvt_share_high_slice.v tests/cases/slvt_share_high_top.v

expect_failure withdrawn_macro_gds \
  bash -c '"${PYTHON_EXE:-python3}" tests/cases/make_withdrawn_macro_gds.py build/test_checks/withdrawn_macro_bad.gds &&
           scripts/check_withdrawn_macro.sh build/test_checks/withdrawn_macro_bad.gds'

expect_failure bench_seeds \
  scripts/bench_seeds.sh no_such_test

expect_failure integration_figures \
  env INTEGRATION_DB="$slice_build/3_place.odb" INTEGRATION_SLICE_DB="$slice_build/3_place.odb" \
  openroad -no_splash -exit -threads 2 scripts/integration_figures.tcl

expect_failure slice_arc_derates \
  env SLICE_DB="$slice_build/3_place.odb" SLICE_SDC=flow/constraints/hiz_slice.sdc \
      TOP_SDC=tests/cases/slice_arc_derates_high.sdc SLICE_VIEWS=build/test_checks/slice_views \
      SLICE_CORNER=fast PLATFORM_DIR=build/platform/asap7 \
  openroad -no_splash -exit -threads 4 flow/top/slice_abstract.tcl

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
