#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of every mode and corner
# ============================================================================
set -uo pipefail

# Usage: flat_timing.sh [TOP_OUT SLICE_OUT]
# Environment: FLAT_PLATFORM, FLAT_LOGS, FLAT_TIMEOUT, FLAT_JOBS
# TOP_OUT must hold the top's sign-off SDC of each mode and corner
# (timing/MODE/CORNER/effective.sdc), which sets the port budgets.
cd "$(dirname "$0")/.."
export FLAT_TOP_OUT=${1:-build/signoff/hiz_top}
export FLAT_SLICE_OUT=${2:-build/signoff/hiz_slice}
platform=${FLAT_PLATFORM:-build/platform/asap7}
logs=${FLAT_LOGS:-build/flat_timing}
timeout=${FLAT_TIMEOUT:-3600}
jobs=${FLAT_JOBS:-2}
mkdir -p "$logs"
rm -f "$logs"/{func,shift}.{SS,FF}.{log,rc}

# Liberty of each corner as the platform lists it, with the SRAM's only view
libs() {
  printf 'include $(PLATFORM_DIR)/config.mk\nprint:\n\t@echo $(%s_NLDM_LIB_FILES)\n' "$1" |
    make -s -f - PLATFORM_DIR="$(realpath "$platform")" ASAP7_USE_VT="LVT RVT SLVT" print
  echo "$platform/lib/NLDM/fakeram_256x64.lib"
}
if ! command -v sta > /dev/null; then
  echo "FAIL: sta is not installed"
  exit 1
fi
if ! slow_libs=$(libs WC) || ! fast_libs=$(libs BC); then
  echo "FAIL: no Liberty list from $platform/config.mk"
  exit 1
fi

# Clock gates
# The kit's ICG cells carry their only rising CLK to GCLK arc without a
# condition, and OpenSTA drops such an arc once a sibling arc's condition,
# here "(ENA) + (!ENA * SE)" with SE held at 1 in shift mode, is constant 1,
# so an open gate passed no rising edge and shift mode timed no port. The
# run-time copies lose only that condition, so that an open gate passes both
# edges with the kit's delays, and the case analysis stays as it is.
gates=$logs/liberty
mkdir -p "$gates"
open_gates() {
  local lib=$1
  case $(basename "$lib") in
    *_SEQ_*) ;;
    *) echo "$lib"; return 0 ;;
  esac
  local copy
  copy=$gates/$(basename "$lib" .gz)
  zcat -f "$lib" | awk '
    /^ *cell *\(ICG/ { cells++ }
    previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; previous = $0; next }
    { print; previous = $0 }
    END { exit (cells > 0 && dropped == cells) ? 0 : 1 }' > "$copy" || {
    echo "FAIL: the clock gates of $lib do not have the expected GCLK arcs" >&2
    return 1
  }
  echo "$copy"
}
for corner_libs in slow_libs fast_libs; do
  list=()
  for lib in ${!corner_libs}; do
    if ! copy=$(open_gates "$lib"); then
      exit 1
    fi
    list+=("$copy")
  done
  printf -v "$corner_libs" '%s ' "${list[@]}"
done

# One sta session for each mode and corner, two at a time by default. A
# session of the full design peaks near 5 GB. The corners are named as the
# sign-off command names the kit's, which names the SPEF files.
runs=()
for mode in func shift; do
  for corner in SS FF; do
    if [ "$corner" = SS ]; then corner_libs=$slow_libs; else corner_libs=$fast_libs; fi
    (
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS=$(echo $corner_libs) FLAT_WORK=$logs \
        timeout "$timeout" sta -no_splash -exit scripts/flat_timing.tcl > "$logs/$mode.$corner.log" 2>&1
      echo $? > "$logs/$mode.$corner.rc"
    ) &
    runs+=("$mode.$corner")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
  done
done
wait

# Summary
failed=0
printf "%-6s %-6s %10s %12s %10s %12s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"
for run in "${runs[@]}"; do
  log=$logs/$run.log
  line=$(grep -m1 "^flat " "$log")
  if [ -z "$line" ]; then
    reason=$(grep -m1 -E 'FAIL|Error' "$log" || echo "sta ended with code $(cat "$logs/$run.rc")")
    echo "FAIL: $run has no result line ($log): $reason"
    failed=$((failed + 1))
    continue
  fi
  echo "$line" | cut -c6-
  if ! grep -q "^PASS: " "$log" || [ "$(cat "$logs/$run.rc")" != 0 ]; then
    echo "FAIL: $run ($log): $(grep -m1 FAIL "$log")"
    failed=$((failed + 1))
  fi
done
echo "(slack in ps)"

if [ "$failed" -gt 0 ]; then
  echo "FAIL: flat timing, $failed of ${#runs[@]} mode and corner runs"
  exit 1
fi
echo "PASS: flat timing of $FLAT_TOP_OUT with $FLAT_SLICE_OUT in every mode and corner"
