#!/usr/bin/env bash
# Usage: tools/scan/scan_shift.sh [--db ODB] [--log STITCH_LOG] [--case tests/cases/scan_NAME.tcl]
#                                 [--work DIR] [--margin BITS] [--seed N]
set -uo pipefail
cd "$(dirname "$0")/../.."

results=build/orfs/results/asap7/lpm_slice/base
database=$results/3_place.odb
stitch_log=build/orfs/logs/asap7/lpm_slice/base/3_3_place_gp.log
case_script=
work=build/scan_shift
margin=128
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --db) database=$2; shift 2 ;;
    --log) stitch_log=$2; shift 2 ;;
    --case) case_script=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --margin) margin=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "error: unknown option $1"; exit 1 ;;
  esac
done

layout=${LAYOUT_EXE:-laypnr}
simulator=${SIM_EXE:-poppy}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell

fail() {
  echo "error: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for program in "$layout" "$simulator" python3; do
  command -v "$program" >/dev/null || fail "$program is not installed"
done
for file in "$database" "$stitch_log" ${case_script:+"$case_script"}; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# cell models, LVT and SLVT copied from RVT
python3 tests/scan/cell_models.py "$work/cells.v" \
  "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$stdcell"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$stdcell"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_AO_RVT_TT_201020.v \
  "$stdcell"/asap7sc7p5t_OA_RVT_TT_201020.v || fail "cell models not written"

# netlist and traced chains
SCAN_DB=$(realpath "$database") SCAN_OUT=$(realpath "$work") \
SCAN_CASE=${case_script:+$(realpath "$case_script")} \
  "$layout" -exit -no_init -threads 2 tests/scan/scan_trace.tcl > "$work/trace.log" 2>&1
status=$?
grep -E "^(trace|case):" "$work/trace.log"
[ $status -eq 0 ] && [ -f "$work/netlist.v" ] && [ -f "$work/chains.tsv" ] \
  || { tail -n 20 "$work/trace.log"; fail "trace exit $status, see $work/trace.log"; }

# window: the longest chain of each clock, stitched or traced, plus the margin
longest() {
  awk -v want="$1" '$0 ~ "FLW-0964\\] chain" && $0 ~ "on " want "," { print $5 }' "$stitch_log"
  awk -F '\t' -v want="$1" 'NR > 1 && $1 != "all" && (($1 == 7) == (want == "clk_ctl")) { print $2 }' \
    "$work/chains.tsv"
}
core_cycles=$(( $(longest clk_core | sort -n | tail -n 1) + margin ))
ctl_cycles=$(( $(longest clk_ctl | sort -n | tail -n 1) + margin ))

# flush
models=tb/models
{
  echo "$models/fakeram_256x128.v"
  echo "$models/fakeram7_64x256.v"
  echo "$models/fakeregfile_64x64.v"
  echo "$work/cells.v"
  echo "$work/netlist.v"
  echo tests/scan/scan_shift_tb.sv
} > "$work/files.f"
start=$SECONDS
"$simulator" sim -f "$work/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --seed "$seed" --threads 1 --build-threads 2 \
  +cycles_core="$core_cycles" +cycles_ctl="$ctl_cycles" +seed="$seed" > "$work/flush.log" 2>&1
status=$?
echo "flush: $core_cycles clk_core and $ctl_cycles clk_ctl cycles in $((SECONDS - start)) s, exit $status"
grep -E '^flush: chain' "$work/flush.log"

python3 tests/scan/scan_report.py "$stitch_log" "$work/chains.tsv" "$work/flush.log" "$status" \
  | tee "$work/report.txt"
exit "${PIPESTATUS[0]}"
