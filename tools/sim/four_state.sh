#!/usr/bin/env bash
# Usage: tools/sim/four_state.sh [--rtl-only] [--netlist FILE] [--rtl-list FILE] [--bench FILE] [--work DIR] [--timeout SECONDS]
#        tools/sim/four_state.sh --case tests/cases/four_state_NAME.sed [--work DIR]
#        tools/sim/four_state.sh --cases [--work DIR]   (each bad input must fail)
set -uo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/../.."

netlist=build/synth/lpm_slice.v
work=build/four_state
limit=900
rtl_only=0
rtl_list=rtl/files.f
case_file=
all_cases=0
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-only) rtl_only=1; shift ;;
    --netlist) netlist=$2; shift 2 ;;
    --rtl-list) rtl_list=$2; shift 2 ;;
    --bench) bench=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --case) case_file=$2; rtl_only=1; shift 2 ;;
    --cases) all_cases=1; shift ;;
    *) echo "error: unknown option $1"; echo "FOUR STATE FAIL"; exit 1 ;;
  esac
done

# bad inputs, each run on its own and required to fail on the line its file expects
if [ $all_cases -eq 1 ]; then
  failed=0
  count=0
  rm -rf "$work" && mkdir -p "$work" || { echo "FOUR STATE CASES FAIL"; exit 1; }
  for case_file in tests/cases/four_state_*.sed; do
    [ -f "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .sed)
    log=$work/$name.log
    "$self" --case "$case_file" --work "$work/$name" --timeout "$limit" > "$log" 2>&1
    status=$?
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    listed=$(sed -n 's/^# listed miss: //p' "$case_file")
    verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1)
    caught=0
    if [ $status -eq 1 ] && [ "$verdict" = "FOUR STATE FAIL" ] && [ -n "$expect" ] \
        && grep -q '^case: ' "$log" && grep -F "four_state: error" "$log" | grep -qF -- "$expect"; then
      caught=1
    fi
    if [ $caught -eq 1 ] && [ -z "$listed" ]; then
      echo "caught $name: $(grep -F "four_state: error" "$log" | grep -F -- "$expect" | head -n 1)"
    elif [ $caught -eq 1 ]; then
      echo "CAUGHT $name, which is listed as a miss: remove the listing"
      failed=1
    elif [ -n "$listed" ] && [ $status -eq 0 ] && [ "$verdict" = "FOUR STATE PASS" ]; then
      echo "listed miss $name: $listed"
    else
      echo "MISSED $name: exit $status, ${verdict:-no verdict}, see $log"
      failed=1
    fi
  done
  if [ $count -eq 0 ] || [ $failed -ne 0 ]; then
    [ $count -eq 0 ] && echo "error: no tests/cases/four_state_*.sed"
    echo "FOUR STATE CASES FAIL"
    exit 1
  fi
  echo "FOUR STATE CASES PASS"
  exit 0
fi

simulator=${SIM_EXE:-poppy}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
bench=${bench:-tb/four_state/four_state_tb.sv}
macros="tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeregfile_64x64.v"

fail() {
  echo "error: $*"
  echo "FOUR STATE FAIL"
  exit 1
}

# inputs
for program in "$simulator" python3 timeout sed; do
  command -v "$program" >/dev/null || fail "$program is not installed"
done
rtl_files=$(sed -e 's#//.*##' -e '/^\s*$/d' "$rtl_list" 2>/dev/null)
[ -n "$rtl_files" ] || fail "$rtl_list is missing or empty"
for file in $rtl_files $bench $macros tb/models/ICGx1_ASAP7_75t_R.v; do
  [ -f "$file" ] || fail "$file is missing"
done
if [ $rtl_only -eq 0 ]; then
  for file in "$netlist" tests/scan/cell_models.py "$stdcell"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020,SIMPLE_RVT_TT_201020,AO_RVT_TT_201020,OA_RVT_TT_201020}.v; do
    [ -f "$file" ] || fail "$file is missing"
  done
fi
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# bad input: one RTL file patched by the case's sed script, in a copy
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file is missing"
  target=$(sed -n 's/^# file: //p' "$case_file")
  [ -n "$target" ] && [ -f "$target" ] || fail "$case_file names no RTL file that exists"
  mkdir -p "$work/case" && patched=$work/case/$(basename "$target")
  sed -f "$case_file" "$target" > "$patched" || fail "sed failed on $case_file"
  cmp -s "$target" "$patched" && fail "$case_file does not change $target"
  echo "case: $(basename "$case_file" .sed), $target patched ($(diff "$target" "$patched" | grep -c '^[<>]') lines)"
  rtl_files=$(for file in $rtl_files; do [ "$file" = "$target" ] && echo "$patched" || echo "$file"; done)
fi

failed=0

# $1 label, $2 file list, rest: simulator options
run() {
  label=$1
  list=$2
  shift 2
  log=$work/$label.log
  start=$SECONDS
  timeout --kill-after=10 "$limit" "$simulator" sim -f "$list" --top four_state_tb --timescale 1ns/1ps \
    --seed 1 --threads 1 --build-threads 2 "$@" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  verdict=$(grep -E '^FOUR STATE (PASS|FAIL)' "$log" | tail -n 1)
  summary=$(grep -E '^four_state: [0-9]+ clk_core' "$log" | tail -n 1)
  grep -E '^four_state: (start|error|result flags)|^(ERROR|Error|error)' "$log" | head -n 25
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "FAIL $label: time-out after $limit s, see $log"
    failed=1
  elif [ $status -ne 0 ]; then
    tail -n 5 "$log"
    echo "FAIL $label: simulator exit $status after $seconds s, see $log"
    failed=1
  elif grep -qE '^(ERROR|Error)' "$log"; then
    echo "FAIL $label: simulator errors, see $log"
    failed=1
  elif [ "$verdict" = "FOUR STATE PASS" ] && [ -n "$summary" ]; then
    echo "PASS $label in $seconds s: ${summary#four_state: }"
  else
    echo "FAIL $label in $seconds s: ${verdict:-no verdict}, see $log"
    failed=1
  fi
}

# RTL, registers and macro arrays from X
{
  ls tb/models/*.v
  printf '%s\n' $rtl_files
  echo "$bench"
} > "$work/rtl.f"
run rtl "$work/rtl.f"

# synthesized netlist with the kit's cell models, LVT and SLVT copied from RVT
if [ $rtl_only -eq 0 ]; then
  python3 tests/scan/cell_models.py "$work/cells.v" \
    "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$stdcell"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_AO_RVT_TT_201020.v \
    "$stdcell"/asap7sc7p5t_OA_RVT_TT_201020.v || fail "cell models not written"
  {
    printf '%s\n' $macros
    echo "$work/cells.v"
    echo "$netlist"
    echo "$bench"
  } > "$work/netlist.f"
  run netlist "$work/netlist.f" -nospecify
fi

if [ $failed -ne 0 ]; then
  echo "FOUR STATE FAIL"
  exit 1
fi
echo "FOUR STATE PASS"
