#!/bin/bash
# Rebuilds the grid of a placed or routed database with the layout settings of
# the checkout (and any LAYOUT_ overrides in the environment), then solves the
# drop with the calibrated estimate.
# usage: scripts/ir_trial.sh DB POWER_TSV OUT
# environment: LAYOUT_RUN (layout program command), THREADS, LPM_IR_STATED_ONLY,
# LPM_GRID_HOOK, PLATFORM_LEF (folder of the derived platform's LEFs)
set -e
db=$1; power=$2; out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
eval "$(sed -n 's/^export  *\(LAYOUT_[A-Z_0-9]*\) *= *\(.*\)$/: ${\1:="\2"}; export \1/p' "$root/flow/layout.mk")"
export LAYOUT_DIR=$root/flow
LPM_DB=$db LPM_OUT=$out $LAYOUT_RUN "$root/scripts/grid_rebuild.tcl" > "$out/grid.log" 2>&1 \
  || { tail -5 "$out/grid.log"; exit 1; }
LPM_DB=$out/grid.odb LPM_OUT=$out/sources.toml $LAYOUT_RUN "$root/scripts/power_sources.tcl" > "$out/sources.log" 2>&1 \
  || { tail -5 "$out/sources.log"; exit 1; }
lefs=""
for lef in asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_64x256 fakeram_256x128 fakeregfile_64x64; do lefs="$lefs $PLATFORM_LEF/$lef.lef"; done
LPM_IR_OUT=$out/ir LPM_IR_POWER=$power LPM_IR_SOURCES=$out/sources.toml LPM_IR_DEF=$out/grid.def LPM_IR_LEFS="$lefs" \
  openroad -exit -no_init -threads "${THREADS:-4}" "$root/scripts/ir_estimate_run.tcl" > "$out/ir.log" 2>&1 \
  || { tail -5 "$out/ir.log"; exit 1; }
for net in VDD VSS; do
  python3 "$root/scripts/ir_map.py" "$out/ir/$net.voltage.csv" "$net" "$LAYOUT_SUPPLY_VOLTS" > "$out/$net.map"
  head -1 "$out/$net.map"
done
