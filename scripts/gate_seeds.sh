#!/usr/bin/env bash
# ============================================================================
# gate_seeds.sh : bench on the final netlists from random start states
# ============================================================================
set -uo pipefail

usage() {
  echo "FAIL usage: $0 [slice|top] [TEST ...]"
  exit 2
}

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${GATE_SEEDS_WORK:-build/gate_seeds}
slice_netlist=${SLICE_NETLIST:-build/flow_slice/6_final.v}
top_netlist=${TOP_NETLIST:-build/flow_top/results/asap7/hiz_top/base/6_final.v}
jobs=${GATE_SEEDS_JOBS:-2}
run_limit=3600

# The seeds of scripts/bench_seeds.sh
seeds=(1 8 10 14 17 19 20 28)

case "${1:-}" in
  "")        levels="slice top" ;;
  slice|top) levels=$1; shift ;;
  *)         usage ;;
esac

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in jq yosys verilator make timeout prlimit; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in design.json designs/hiz_slice.json rtl/hiz_pkg.sv tb/models/fakeram_256x64.v tb/scan/scan_cells.v \
            "$slice_netlist" "$top_netlist"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of the three flavours from the typical Liberty. The
# clock gate has no function there and comes from tb/scan/scan_cells.v.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "the 15 typical ASAP7 Liberty files are not all in $FLOW_HOME"
read_commands=""
for library in $libraries; do
  read_commands+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models ($work/cells.log)"

# Masters without a model must be physical only (taps, fillers) and are
# instantiated without pins
physical_stubs() {
  local stubs=$1
  shift
  local defined
  defined=$(cat "$work/cells.v" tb/scan/scan_cells.v tb/models/fakeram_256x64.v "$@" | sed -n 's/^ *module \+\\\?\([A-Za-z0-9_]\+\).*/\1/p' | sort -u)
  : > "$stubs"
  for master in $(sed -n 's/^ *\([A-Za-z][A-Za-z0-9_]*\) \+\\\?[^ ]\+ \+(.*/\1/p' "$@" | grep -vx module | sort -u); do
    # Here-strings and full reads, since under pipefail an early grep -q
    # exit can end the writer with SIGPIPE and fail the test
    grep -qx "$master" <<< "$defined" && continue
    if grep -E "^ *$master +[^ ]+ +\(" "$@" | grep -vE "\(\);$" > /dev/null; then
      echo "FAIL no model of $master"
      return 1
    fi
    echo "module $master; endmodule" >> "$stubs"
  done
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
runs=()
while IFS= read -r entry; do
  runs+=("$entry")
done < <(jq -r '.bench.plusargs[]' design.json)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    listed=$(jq -r --arg test "+test=$name" '.bench.plusargs[] | select(split(" ") | index($test))' design.json)
    if [ -n "$listed" ]; then
      while IFS= read -r entry; do runs+=("$entry"); done <<< "$listed"
    else
      runs+=("+test=$name +seed=1")
    fi
  done
fi
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs listed in design.json"

run_one() {
  local binary=$1
  local log=$2
  shift 2
  local status
  timeout "$run_limit" prlimit --stack=1000000000 "$binary" "$@" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "time-out after $run_limit s" > "$log.verdict"
  elif [ "$status" -ne 0 ]; then
    echo "exit status $status" > "$log.verdict"
  elif ! grep -qx "BENCH PASS" "$log"; then
    echo "no BENCH PASS line" > "$log.verdict"
  elif grep -q "%Error" "$log"; then
    echo "assertion failed" > "$log.verdict"
  else
    echo "pass" > "$log.verdict"
  fi
}

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# slice: the RTL top around the slice's netlist
# top:   the top's netlist around the slice's netlist
run_level() {
  local level=$1
  local folder=$work/$level
  local sources=(tb/models/fakeram_256x64.v tb/scan/scan_cells.v "$work/cells.v" "$folder/physical.v" rtl/hiz_pkg.sv)
  local netlists bench_files

  rm -rf "$folder"
  mkdir -p "$folder/logs"
  if [ "$level" = slice ]; then
    netlists=("$slice_netlist")
    bench_files=$(jq -r '.bench.files[]' designs/hiz_slice.json)
  else
    netlists=("$top_netlist" "$slice_netlist")
    bench_files=$(jq -r '.bench.files[]' design.json)
  fi
  for file in $bench_files; do
    [ -f "$file" ] || { echo "FAIL $level: $file of the bench list is missing"; return 1; }
    sources+=("$file")
  done
  echo "$level: ${netlists[*]}"
  physical_stubs "$folder/physical.v" "${netlists[@]}" || return 1

  local start=$SECONDS
  timeout 3600 verilator --binary --timing -j "$jobs" --build-jobs "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --timescale 1ns/1ps --x-initial unique --x-assign unique \
    --top-module hiz_tb --Mdir "$folder/obj" -o bench -Imodel -Itb -Irtl \
    "${netlists[@]}" "${sources[@]}" > "$folder/build.log" 2>&1 \
    || { echo "FAIL $level: Verilator could not build the bench ($folder/build.log)"; return 1; }
  [ -x "$folder/obj/bench" ] || { echo "FAIL $level: no bench binary in $folder/obj"; return 1; }
  echo "$level: built in $((SECONDS - start)) s"

  start=$SECONDS
  local logs=() entry name seed log
  for entry in "${runs[@]}"; do
    name=$(echo "$entry" | grep -o '+test=[^ ]*' | head -1)
    name=${name#+test=}.bench$(echo "$entry" | grep -o '+seed=[0-9]*' | head -1 | tr -dc '0-9')
    for seed in "${seeds[@]}"; do
      log=$folder/logs/$name.rand$seed.log
      logs+=("$log")
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
      # shellcheck disable=SC2086
      run_one "$folder/obj/bench" "$log" +verilator+seed+$seed +verilator+rand+reset+2 $entry +period_ns=1 &
    done
  done
  wait

  local passed=0 failed=0 verdict
  for log in "${logs[@]}"; do
    verdict=$(cat "$log.verdict" 2> /dev/null || echo "no verdict")
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $level $(basename "$log" .log): $verdict"
      grep -m3 -E "%Error|ERROR|BENCH FAIL" "$log" | sed 's/^/  /'
    fi
  done
  echo "$level: ${#logs[@]} runs in $((SECONDS - start)) s, $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
failed=""
for level in $levels; do
  run_level "$level" || failed+=" $level"
done
[ -z "$failed" ] || fail "bench on the netlists failed at:$failed"
echo "PASS"
