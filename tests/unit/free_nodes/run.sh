#!/bin/sh
# free-node manager alone: every leaf and level-1 node taken, then each one the only free node in turn
set -e
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$top/rtl}
build=${BUILD:-/tmp/free_nodes_unit}
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert -O2 --top-module free_nodes_tb -Mdir "$build" \
  "$rtl/lpm_pkg.sv" "$rtl/lpm_clock_gate.sv" "$top/tb/models/ICGx1_ASAP7_75t_R.v" "$rtl/lpm_free_nodes.sv" \
  "$here/free_nodes_tb.sv" >"$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/Vfree_nodes_tb" "$@"
