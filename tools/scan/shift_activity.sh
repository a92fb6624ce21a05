#!/usr/bin/env bash
# Usage: tools/scan/shift_activity.sh --netlist ROUTED.v --out ACTIVITY.saif [--work DIR]
#                                     [--fill CYCLES] [--window CYCLES] [--pattern random|alternating] [--seed N]
#                                     [--case tests/cases/shift_activity_NAME.sed]
#        tools/scan/shift_activity.sh --cases --netlist ROUTED.v [--work DIR]   (each bad input must fail)
set -uo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/../.."

netlist=
out=
work=build/shift_activity
fill=2400
window=200
pattern=random
seed=1
case_file=
all_cases=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --fill) fill=$2; shift 2 ;;
    --window) window=$2; shift 2 ;;
    --pattern) pattern=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --cases) all_cases=1; shift ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
done

simulator=${SIM_EXE:-poppy}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
period_ps=10000

fail() {
  echo "error: $*"
  echo "SHIFT ACTIVITY FAIL"
  exit 1
}

# bad inputs, each run on its own and required to fail with the error its file expects
if [ $all_cases -eq 1 ]; then
  [ -n "$netlist" ] || { echo "error: --netlist is required"; echo "SHIFT ACTIVITY CASES FAIL"; exit 1; }
  [ "$work" = build/shift_activity ] && work=build/shift_activity_cases
  rm -rf "$work" && mkdir -p "$work" || { echo "SHIFT ACTIVITY CASES FAIL"; exit 1; }
  failed=0
  count=0
  for case_file in tests/cases/shift_activity_*.sed; do
    [ -f "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .sed)
    log=$work/$name.log
    expect=$(sed -n 's/^# expect: //p' "$case_file")
    read -r -a options <<< "$(sed -n 's/^# options: //p' "$case_file")"
    "$self" --netlist "$netlist" --out "$(realpath -m "$work/$name/shift.saif")" --work "$work/$name/sim" \
      --case "$case_file" "${options[@]}" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^SHIFT ACTIVITY (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -eq 1 ] && [ "$verdict" = "SHIFT ACTIVITY FAIL" ] && [ -n "$expect" ] \
        && grep -q '^case: ' "$log" && grep '^error: ' "$log" | grep -qF -- "$expect"; then
      echo "caught $name: $(grep '^error: ' "$log" | grep -F -- "$expect" | head -n 1)"
    else
      echo "MISSED $name: exit $status, ${verdict:-no verdict}, expected '$expect', see $log"
      failed=1
    fi
  done
  if [ $count -eq 0 ] || [ $failed -ne 0 ]; then
    [ $count -eq 0 ] && echo "error: no tests/cases/shift_activity_*.sed"
    echo "SHIFT ACTIVITY CASES FAIL"
    exit 1
  fi
  echo "SHIFT ACTIVITY CASES PASS"
  exit 0
fi

[ -n "$netlist" ] && [ -n "$out" ] || fail "--netlist and --out are required"
command -v "$simulator" >/dev/null || fail "$simulator is not installed"
[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
rm -f "$out"

# bad input: the testbench patched by the case's sed script, in a copy, with the case's options
bench=tests/scan/shift_activity_tb.sv
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file is missing"
  patched=$work/$(basename "$bench")
  sed -f "$case_file" "$bench" > "$patched" || fail "sed failed on $case_file"
  if cmp -s "$bench" "$patched" && ! grep -q '^# options: ' "$case_file"; then
    fail "$case_file neither changes the testbench nor gives options"
  fi
  echo "case: $(basename "$case_file" .sed), $(diff "$bench" "$patched" | grep -c '^>') testbench lines changed, fill $fill, window $window"
  bench=$patched
fi

python3 tests/scan/cell_models.py "$work/cells.v" \
  "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$stdcell"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$stdcell"/asap7sc7p5t_OA_RVT_TT_201020.v || fail "cell models not written"

models=tb/models
{
  echo "$models/fakeram_256x128.v"
  echo "$models/fakeram7_64x256.v"
  echo "$models/fakeregfile_64x64.v"
  echo "$work/cells.v"
  echo "$netlist"
  echo "$bench"
} > "$work/files.f"

# the activity covers the window alone, from the first rising edge after the fill
start=$SECONDS
"$simulator" sim -f "$work/files.f" --top shift_activity_tb -nospecify --timescale 1ns/1ps \
  --seed "$seed" --threads 1 --build-threads 2 \
  --activity "$out" --activity-scope shift_activity_tb.dut --activity-from $((fill * period_ps)) \
  +fill="$fill" +window="$window" +pattern="$pattern" +seed="$seed" > "$work/sim.log" 2>&1
status=$?
echo "simulation: $fill fill and $window window cycles of a $pattern pattern in $((SECONDS - start)) s, exit $status"
grep -E '^activity: ' "$work/sim.log"

[ $status -eq 0 ] || { tail -n 20 "$work/sim.log"; fail "simulation exit $status, see $work/sim.log"; }
grep -q '^activity: done' "$work/sim.log" || fail "the testbench did not finish"
[ -s "$out" ] || fail "no activity file written"
duration=$(grep -m1 -o '(DURATION [0-9]*)' "$out" | tr -dc 0-9)
[ "$duration" = $((window * period_ps)) ] || fail "activity lasts ${duration:-nothing} ps, not the $window-cycle window"
unknown=$(sed -n 's/^activity: \([0-9]*\) cycles with scan_out unknown/\1/p' "$work/sim.log")
[ "$unknown" = 0 ] || fail "scan_out unknown in ${unknown:-an unreported number of} window cycles: the fill is shorter than a chain"
if grep -E '^activity: chain [0-9]+ scan_out toggles 0 ' "$work/sim.log"; then
  fail "a chain does not shift in the window"
fi
echo "SHIFT ACTIVITY PASS: $out"
