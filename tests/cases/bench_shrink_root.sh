#!/bin/sh
# Bad input of the whole-block bench's root separator shrink case (split_merge run, also +test=shrink_root):
# a copy of the RTL in which a root shrink hoists from the level-1 node's first child alone (the loop over
# the children in S_SHRINK_L1_HOIST ends after child 0). The bench, built as the sign-off builds it from the
# lists in design.json, must fail +test=shrink_root with a wrong lookup result at the ports, and pass it on
# the unchanged RTL.
set -u
top=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/tmp/bench_shrink_root}
jobs=${BENCH_JOBS:-4}
status=0

files=$(cd "$top" && python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(d["files"] + d["bench"]["files"]))') || { echo "error: could not read the file lists of design.json"; exit 1; }
period=$(cd "$top" && python3 -c '
import json
print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || { echo "error: no clock period in design.json"; exit 1; }

for case in unchanged shrink_root_one; do
  dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$top/rtl" "$top/tb" "$top/design.json" "$dir/"
  if [ "$case" = shrink_root_one ]; then
    sed -i '/^          S_SHRINK_L1_HOIST: begin/,/^          S_SHRINK_ROOT: begin/ s/if (loop_index == b1_count) begin/if (loop_index != b1_count) begin/' \
      "$dir/rtl/lpm_updater.sv"
    changed=$(diff "$top/rtl/lpm_updater.sv" "$dir/rtl/lpm_updater.sv" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
      echo "$case: the change applied to $changed lines, not 1"
      status=1
      continue
    fi
  fi
  if ! (cd "$dir" && verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --assert \
          --timescale 1ns/1ps --top-module lpm_slice_tb -Mdir obj $files >build.log 2>&1); then
    echo "$case: the bench did not build"
    tail -20 "$dir/build.log"
    status=1
    continue
  fi
  (cd "$dir" && ./obj/Vlpm_slice_tb +test=shrink_root +period_ns="$period" >run.log 2>&1)
  last=$(tail -n 5 "$dir/run.log" | grep -a -m1 '^BENCH \(PASS\|FAIL\)')
  if [ "$case" = unchanged ]; then
    if [ "$last" = "BENCH PASS" ] && ! grep -aq '^ERROR' "$dir/run.log"; then
      echo "$case: passed as expected"
    else
      echo "$case: did not pass"
      grep -a -m5 '^ERROR' "$dir/run.log"
      tail -3 "$dir/run.log"
      status=1
    fi
  elif [ "$last" = "BENCH FAIL" ] && grep -aq '^ERROR .*\[shrink_root\] wrong result.* got hit 1 hop 240' "$dir/run.log"; then
    echo "$case: failed as expected: $(grep -a -m1 '^ERROR' "$dir/run.log" | cut -c1-160)"
  else
    echo "$case: the run ended without the expected wrong result (next hop 0F0 of the deleted /9)"
    grep -a -m5 '^ERROR' "$dir/run.log"
    tail -3 "$dir/run.log"
    status=1
  fi
done
exit $status
