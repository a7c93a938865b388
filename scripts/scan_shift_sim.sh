#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of the gate-level netlists
# ============================================================================
set -uo pipefail

usage() {
  echo "FAIL usage: $0 [slice [SLICE_NETLIST] | top [TOP_NETLIST [SLICE_NETLIST]]], each netlist .v or .odb"
  exit 2
}

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/scan_sim
slice_default=build/flow_slice/6_final.v
top_default=build/flow_top/results/asap7/hiz_top/base/6_final.v

case "${1:-}" in
  "")    levels="slice top"; slice_netlist=$slice_default; top_netlist=$top_default ;;
  slice) levels=slice; slice_netlist=${2:-$slice_default}; [ $# -le 2 ] || usage ;;
  top)   levels=top; top_netlist=${2:-$top_default}; slice_netlist=${3:-$slice_default}; [ $# -le 3 ] || usage ;;
  *)     usage ;;
esac

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in yosys verilator openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in tb/scan/scan_shift_tb.sv tb/scan/scan_cells.v tb/models/fakeram_256x64.v; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work" || fail "cannot make $work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functional models of every cell of the three flavours, written from the
# typical Liberty at run time. Cells without a function (the clock gate) are
# left out and come from tb/scan/scan_cells.v.
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF,SEQ}_{RVT,LVT,SLVT}_TT_nldm_2*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "the 15 typical ASAP7 Liberty files are not all in $FLOW_HOME"
read_commands=""
for library in $libraries; do
  read_commands+="read_liberty -ignore_miss_func $library; "
done
timeout 600 yosys -q -l "$work/cells.log" -p "$read_commands write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models ($work/cells.log)"

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# Masters of the netlists without a model must be physical only (taps,
# fillers), instantiated without pins, and get an empty module.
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

scan_flops() {
  grep -cE "^ *SDFH[A-Za-z0-9_]+ " "$1"
}

run_level() {
  local level=$1
  shift
  local netlists=("$@")
  local folder=$work/$level
  local slice_flops top_flops=0 define=""

  rm -rf "$folder"
  mkdir -p "$folder"

  # A placed or routed database is written out as a netlist first
  for index in "${!netlists[@]}"; do
    local netlist=${netlists[$index]}
    [ -f "$netlist" ] || { echo "FAIL $level: $netlist is missing"; return 1; }
    case "$netlist" in
      *.odb)
        local written=$folder/netlist$index.v
        echo "read_db $netlist; write_verilog $written" > "$folder/write_netlist$index.tcl"
        timeout 600 openroad -exit -no_splash -threads 1 "$folder/write_netlist$index.tcl" > "$folder/write_netlist$index.log" 2>&1 \
          && [ -s "$written" ] || { echo "FAIL $level: no netlist from $netlist ($folder/write_netlist$index.log)"; return 1; }
        netlists[$index]=$written
        ;;
    esac
  done

  echo "$level: $*"
  slice_flops=$(scan_flops "${netlists[-1]}")
  if [ "$level" = top ]; then
    top_flops=$(scan_flops "${netlists[0]}")
    define=-DTOP_LEVEL
  fi
  echo "$level: scan flops: slice $slice_flops, top $top_flops"
  physical_stubs "$folder/physical.v" "${netlists[@]}" || return 1

  local start=$SECONDS
  timeout 3600 verilator --binary --timing -j 2 --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb $define -GSLICE_FLOPS="$slice_flops" -GTOP_FLOPS="$top_flops" \
    --Mdir "$folder/obj" -o scan_shift \
    tb/scan/scan_shift_tb.sv tb/scan/scan_cells.v tb/models/fakeram_256x64.v \
    "$work/cells.v" "$folder/physical.v" "${netlists[@]}" > "$folder/build.log" 2>&1 \
    || { echo "FAIL $level: Verilator could not build the bench ($folder/build.log)"; return 1; }
  echo "$level: built in $((SECONDS - start)) s"

  start=$SECONDS
  timeout 3600 "$folder/obj/scan_shift" > "$folder/sim.log" 2>&1
  local status=$?
  grep -E "^(chain|shifted)" "$folder/sim.log"
  echo "$level: simulated in $((SECONDS - start)) s"
  [ "$status" -eq 0 ] || { echo "FAIL $level: simulation stopped with status $status ($folder/sim.log)"; return 1; }
  if ! grep -qx "PASS" "$folder/sim.log"; then
    local verdict
    verdict=$(grep -m1 "^FAIL" "$folder/sim.log" || echo "FAIL no verdict")
    echo "FAIL $level: ${verdict#FAIL }"
    return 1
  fi
  echo "$level: PASS"
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
failed=""
for level in $levels; do
  if [ "$level" = slice ]; then
    run_level slice "$slice_netlist" || failed+=" slice"
  else
    run_level top "$top_netlist" "$slice_netlist" || failed+=" top"
  fi
done

[ -z "$failed" ] || fail "scan shift at:$failed"
echo "PASS"
