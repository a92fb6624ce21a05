#!/bin/sh
# usage: run.sh [+test=basic|errors|random|slice|scrubs|churn|cover|shrink_root] [+seed=N] [+ops=N] ...   updater alone
#        run.sh smoke [+churn=N]                                          whole block, a few updates and lookups, or N churn rounds
#        run.sh scrub [+verilator+seed+N] [+first=N +second=N]           whole block, a broken leaf pointer under lookups
set -e
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/updater_unit}
# UNIT_JOBS and UNIT_CFLAGS set the C++ build. -O0 builds the updater bench about seven times faster for short runs
options="--binary --timing -j ${UNIT_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style --assert -O2 ${UNIT_CFLAGS:+-CFLAGS $UNIT_CFLAGS}"

if [ "$1" = smoke ] || [ "$1" = scrub ]; then
  mode=$1
  shift
  bench=slice_${mode}_tb
  mkdir -p "$build/$mode"
  sources=$(sed "s#^#$top/#" "$top/rtl/files.f")
  # the scrub case reads a leaf that was never written, so it starts from random macro content
  start=
  if [ "$mode" = scrub ]; then
    options="$options --x-initial unique"
    start=+verilator+rand+reset+2
  fi
  verilator $options --top-module $bench -Mdir "$build/$mode" $sources "$top"/tb/models/*.v \
    "$here/$bench.sv" >"$build/$mode/build.log" 2>&1 || { tail -30 "$build/$mode/build.log"; exit 1; }
  "$build/$mode/V$bench" $start "$@"
  exit 0
fi

mkdir -p "$build"
verilator $options --top-module updater_tb -Mdir "$build" \
  "$top/rtl/lpm_pkg.sv" "$top/rtl/lpm_secded_enc.sv" "$top/rtl/lpm_secded_dec.sv" "$top/rtl/lpm_clock_gate.sv" \
  "$top/tb/models/ICGx1_ASAP7_75t_R.v" "$top/rtl/lpm_prefix_conv.sv" "$top/rtl/lpm_free_nodes.sv" \
  "$top/rtl/lpm_updater.sv" \
  "$here/updater_tb.sv" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vupdater_tb" "$@"
