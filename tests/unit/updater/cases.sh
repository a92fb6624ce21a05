#!/bin/sh
# bad inputs of the edit-pass check: the updater bench must fail on each changed copy of the updater, in which
# no endpoint (early_tests_off) or no hi1 (early_hi_off) is tested in its own edit pass
set -u
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/updater_cases}
status=0

for case in early_tests_off early_hi_off; do
  dir=$build/$case
  rm -rf "$dir"
  mkdir -p "$dir/tests/unit" "$dir/tb"
  cp -r "$top/rtl" "$dir/"
  cp -r "$top/tb/models" "$dir/tb/"
  cp -r "$here" "$dir/tests/unit/"
  case $case in
    early_tests_off)
      # the updater's leaf_loaded read inverted in the three edit-pass tests
      sed -i 's/^\(  assign early_[a-z_]* = op_delete \&\& !removal_phase \&\& \)leaf_loaded /\1!leaf_loaded /' \
        "$dir/rtl/lpm_updater.sv" ;;
    early_hi_off)
      sed -i "s/^\(  assign early_hi = op_delete \&\& \)!removal_phase /\11'b0 /" "$dir/rtl/lpm_updater.sv" ;;
  esac

  if cmp -s "$top/rtl/lpm_updater.sv" "$dir/rtl/lpm_updater.sv"; then
    echo "$case: the change did not apply"
    status=1
  elif BUILD="$dir/obj" sh "$dir/tests/unit/updater/run.sh" +test=churn +seed=1 +rounds=2 +hosts=24 >"$dir/run.log" 2>&1; then
    echo "$case: the bench passed, a failure was expected"
    status=1
  elif grep -aq "^ERROR: .* no lo or no hi1 tested in its own edit pass" "$dir/run.log"; then
    echo "$case: failed as expected: $(grep -a -m1 '^ERROR' "$dir/run.log")"
  else
    echo "$case: the run ended without the expected error line"
    tail -5 "$dir/run.log"
    status=1
  fi
done
exit $status
