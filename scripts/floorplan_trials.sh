#!/bin/bash
# Trial floorplans for the power density, each laid out to global route in a
# copy of the checkout and judged there: the drop estimate at the block's feed
# offset with the workload's instance powers (views' power added, as sign-off
# adds it) and with the macros at their stated power alone, the global route's
# congestion and the setup slack at the slow corner.
# usage: scripts/floorplan_trials.sh OUT REFERENCE_POWER_TSV [TRIAL ...]
# environment: THREADS (layout runs, 4 by default), JOBS (trials at once, 3)
set -u
out=$(mkdir -p "$1" && cd "$1" && pwd); reference=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}

declare -A trials
trials[spread]="LAYOUT_TRIAL_LEAF_STYLE=spread LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.53 LAYOUT_TRIAL_LEVEL1_Y=0.716 LAYOUT_M7_STRAPS=2 LAYOUT_M7_STRAPS_EAST=2"
trials[central]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_X=0.5 LAYOUT_TRIAL_LEAF_Y=0.3 LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.5 LAYOUT_TRIAL_LEVEL1_Y=0.759 LAYOUT_M7_STRAPS=2 LAYOUT_M7_STRAPS_EAST=2"
trials[row_in12]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=12 LAYOUT_TRIAL_LEVEL1_STYLE=corner"
trials[row_in25_pair_in25]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=25 LAYOUT_TRIAL_LEVEL1_STYLE=corner LAYOUT_TRIAL_LEVEL1_INSET=25"
trials[facing72]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=12 LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.72 LAYOUT_TRIAL_LEVEL1_Y=0.716"
trials[facing68_ch70]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=12 LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.68 LAYOUT_TRIAL_LEVEL1_CHANNEL=70 LAYOUT_TRIAL_LEVEL1_Y=0.716"
trials[facing68_ch70_high]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=12 LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.68 LAYOUT_TRIAL_LEVEL1_CHANNEL=70 LAYOUT_TRIAL_LEVEL1_Y=0.76"
trials[facing72_flip]="LAYOUT_TRIAL_LEAF_STYLE=compact LAYOUT_TRIAL_LEAF_EAST_INSET=12 LAYOUT_TRIAL_LEVEL1_STYLE=facing LAYOUT_TRIAL_LEVEL1_CENTER=0.72 LAYOUT_TRIAL_LEVEL1_Y=0.716 LAYOUT_TRIAL_LEVEL1_WEST_ORIENT=R180"
names=${*:-spread central row_in12 row_in25_pair_in25 facing72 facing68_ch70 facing68_ch70_high facing72_flip}

trial() {
  name=$1; dir=$out/$name
  rm -rf "$dir"; mkdir -p "$dir/build/stamps"
  rsync -a --exclude build --exclude .git "$root/" "$dir/src/"
  cp -a "$root/build/platform" "$root/build/synth" "$root/build/flow" "$dir/build/"
  cp -a "$root/build/stamps/platform.hash" "$root/build/stamps/synth.hash" "$dir/build/stamps/"
  ln -s "$dir/build" "$dir/src/build"
  cd "$dir/src" || return 1
  settings="MACRO_PLACEMENT_TCL=$dir/src/scripts/floorplan_trial.tcl ${trials[$name]}"
  make grt THREADS=$threads $settings > "$dir/grt.log" 2>&1 || { echo "$name: global route failed"; return 1; }
  make trial-power THREADS=$threads TRIAL_REFERENCE="$reference" > "$dir/power.log" 2>&1 || { echo "$name: power failed"; return 1; }
  make ir-trial THREADS=$threads $settings TRIAL_OUT=build/trial_workload > "$dir/ir_workload.log" 2>&1 || { echo "$name: drop failed"; return 1; }
  LPM_IR_STATED_ONLY=1 make ir-trial THREADS=$threads $settings TRIAL_OUT=build/trial_stated > "$dir/ir_stated.log" 2>&1 || { echo "$name: drop failed"; return 1; }
  make congestion-map THREADS=$threads $settings > "$dir/congestion.log" 2>&1 || { echo "$name: congestion failed"; return 1; }
  slack=$(sed -n 's/^worst slack max //p' build/orfs/reports/asap7/lpm_slice/base/5_global_route.rpt)
  gcells=$(sed -n 's/^gcells over capacity \([0-9]*\).*/\1/p' "$dir/congestion.log")
  pct() { sed -n 's/^[A-Z]* worst [0-9.]* mV (\([0-9.]*%\)).*/\1/p' "$1"; }
  echo "$name  workload $(pct build/trial_workload/grid/VDD.map) $(pct build/trial_workload/grid/VSS.map)" \
    " stated $(pct build/trial_stated/grid/VDD.map) $(pct build/trial_stated/grid/VSS.map)  slack $slack ps  gcells $gcells"
}

jobs=${JOBS:-3}
set -- $names
while [ $# -gt 0 ]; do
  pids=""
  for slot in $(seq "$jobs"); do
    if [ $# -gt 0 ]; then trial "$1" > "$out/$1.txt" 2>&1 & pids="$pids $!"; shift; fi
  done
  wait $pids
done
cat $(for name in $names; do echo "$out/$name.txt"; done) | tee "$out/trials.txt"
