#!/bin/bash
# The drop at each offset of a 12.5 um sweep of the feed lattice, with the grid
# rebuilt for each. The offset is that of the VDD lattice; VSS lies 25 um
# further in x and y.
# usage: scripts/ir_sweep.sh DB POWER_TSV OUT [JOBS]; environment as for ir_trial.sh
db=$1; power=$2; out=$3; jobs=${4:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
offsets="12:14 25:25 0:0 0:12.5 0:25 0:37.5 12.5:0 12.5:12.5 12.5:25 12.5:37.5 25:0 25:12.5 25:37.5 37.5:0 37.5:12.5 37.5:25 37.5:37.5"
mkdir -p "$out"
run() {
  x=${1%%:*}; y=${1##*:}
  LAYOUT_FEED_VDD_X=$x LAYOUT_FEED_VDD_Y=$y "$root/scripts/ir_trial.sh" "$db" "$power" "$out/$x-$y" > "$out/$x-$y.log" 2>&1
  # the rebuilt databases take about 250 MB an offset; the drop maps stay
  rm -f "$out/$x-$y/grid.odb" "$out/$x-$y/grid.def"
}
set -- $offsets
while [ $# -gt 0 ]; do
  pids=""
  for slot in $(seq "$jobs"); do
    if [ $# -gt 0 ]; then run "$1" & pids="$pids $!"; shift; fi
  done
  wait $pids
done
status=0
{
  echo "VDD origin  VDD  VSS"
  for offset in $offsets; do
    x=${offset%%:*}; y=${offset##*:}
    vdd=$(sed -n 's/^VDD worst \([0-9.]* mV ([0-9.]*%)\).*/\1/p' "$out/$x-$y/VDD.map" 2>/dev/null)
    vss=$(sed -n 's/^VSS worst \([0-9.]* mV ([0-9.]*%)\).*/\1/p' "$out/$x-$y/VSS.map" 2>/dev/null)
    if [ -z "$vdd" ] || [ -z "$vss" ]; then vdd=${vdd:-failed}; vss=${vss:-failed}; status=1; fi
    echo "$x, $y  $vdd  $vss"
  done
} > "$out/sweep.txt"
cat "$out/sweep.txt"
exit $status
