#!/bin/sh
# bad inputs: the bench must fail on each changed copy of the manager
set -u
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/free_nodes_cases}
status=0

for case in fresh_entry_3 row_220; do
  dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$top"/rtl/*.sv "$dir/rtl/"
  case $case in
    fresh_entry_3)
      sed -i "s/if (LIST_W'(entry) < fresh_used/if (entry != 3 \&\& LIST_W'(entry) < fresh_used/" \
        "$dir/rtl/lpm_free_nodes.sv" ;;
    row_220)
      sed -i "s/^\( *\)row_any = 1'b1;/\1if (row != 220) row_any = 1'b1;/" "$dir/rtl/lpm_free_nodes.sv" ;;
  esac

  if cmp -s "$top/rtl/lpm_free_nodes.sv" "$dir/rtl/lpm_free_nodes.sv"; then
    echo "$case: the change did not apply"
    status=1
  elif RTL_DIR="$dir/rtl" BUILD="$dir/obj" sh "$here/run.sh" >"$dir/run.log" 2>&1; then
    echo "$case: the bench passed, a failure was expected"
    status=1
  elif grep -q "^ERROR" "$dir/run.log"; then
    echo "$case: failed as expected: $(grep -m1 '^ERROR' "$dir/run.log")"
  else
    echo "$case: the run ended without an error line"
    tail -5 "$dir/run.log"
    status=1
  fi
done
exit $status
