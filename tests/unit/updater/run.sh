#!/bin/sh
# usage: run.sh [+test=basic|errors|random|slice|churn|cover] [+seed=N] [+ops=N] ...   updater alone
#        run.sh smoke [+churn=N]                                          whole block, a few updates and lookups, or N churn rounds
set -e
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/updater_unit}
options="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -O2"

if [ "$1" = smoke ]; then
  shift
  mkdir -p "$build/smoke"
  sources=$(sed "s#^#$top/#" "$top/rtl/files.f")
  verilator $options --top-module slice_smoke_tb -Mdir "$build/smoke" $sources "$top"/tb/models/*.v \
    "$here/slice_smoke_tb.sv" >"$build/smoke/build.log" 2>&1 || { tail -30 "$build/smoke/build.log"; exit 1; }
  "$build/smoke/Vslice_smoke_tb" "$@"
  exit 0
fi

mkdir -p "$build"
verilator $options --top-module updater_tb -Mdir "$build" \
  "$top/rtl/lpm_pkg.sv" "$top/rtl/lpm_secded_enc.sv" "$top/rtl/lpm_secded_dec.sv" "$top/rtl/lpm_clock_gate.sv" \
  "$top/tb/models/ICGx1_ASAP7_75t_R.v" "$top/rtl/lpm_prefix_conv.sv" "$top/rtl/lpm_free_nodes.sv" \
  "$top/rtl/lpm_updater.sv" \
  "$here/updater_tb.sv" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vupdater_tb" "$@"
