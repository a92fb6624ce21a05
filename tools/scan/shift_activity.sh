#!/usr/bin/env bash
# Usage: tools/scan/shift_activity.sh --netlist ROUTED.v --out ACTIVITY.saif [--work DIR]
#                                     [--fill CYCLES] [--window CYCLES] [--pattern random|alternating] [--seed N]
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=
out=
work=build/shift_activity
fill=2400
window=200
pattern=random
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --fill) fill=$2; shift 2 ;;
    --window) window=$2; shift 2 ;;
    --pattern) pattern=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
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

[ -n "$netlist" ] && [ -n "$out" ] || fail "--netlist and --out are required"
command -v "$simulator" >/dev/null || fail "$simulator is not installed"
[ -f "$netlist" ] || fail "$netlist is missing"
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"
rm -f "$out"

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
  echo tests/scan/shift_activity_tb.sv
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
