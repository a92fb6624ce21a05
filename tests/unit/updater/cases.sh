#!/bin/sh
# bad inputs of the updater bench's checks: the bench must fail on each changed copy of the updater
#   early_tests_off   no endpoint is tested in its own edit pass (the edit-pass check)
#   early_hi_off      no hi1 is tested in its own edit pass (the edit-pass check)
#   shrink_root_one   a root shrink hoists from the level-1 node's first child alone (+test=shrink_root: the
#                     highest-entry rule after the delete of the /16, and lookups after the delete of the /9)
set -u
here=$(cd "$(dirname "$0")" && pwd)
top=$(cd "$here/../../.." && pwd)
build=${BUILD:-/tmp/updater_cases}
status=0

for case in early_tests_off early_hi_off shrink_root_one; do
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
        "$dir/rtl/lpm_updater.sv"
      args="+test=churn +seed=1 +rounds=2 +hosts=24"
      expected="^ERROR: .* no lo or no hi1 tested in its own edit pass" ;;
    early_hi_off)
      sed -i "s/^\(  assign early_hi = op_delete \&\& \)!removal_phase /\11'b0 /" "$dir/rtl/lpm_updater.sv"
      args="+test=churn +seed=1 +rounds=2 +hosts=24"
      expected="^ERROR: .* no lo or no hi1 tested in its own edit pass" ;;
    shrink_root_one)
      # the loop over the level-1 node's children ends after child 0 (== turned into !=)
      sed -i '/^          S_SHRINK_L1_HOIST: begin/,/^          S_SHRINK_ROOT: begin/ s/if (loop_index == b1_count) begin/if (loop_index != b1_count) begin/' \
        "$dir/rtl/lpm_updater.sv"
      args="+test=shrink_root"
      expected="^RULE shrink_root /16 deleted: level-1 node .* holds .* covering its root child" ;;
  esac

  changed=$(diff "$top/rtl/lpm_updater.sv" "$dir/rtl/lpm_updater.sv" | grep -c '^>')
  if [ "$changed" -eq 0 ]; then
    echo "$case: the change did not apply"
    status=1
  elif BUILD="$dir/obj" sh "$dir/tests/unit/updater/run.sh" $args >"$dir/run.log" 2>&1; then
    echo "$case: the bench passed, a failure was expected"
    status=1
  elif grep -aq "$expected" "$dir/run.log"; then
    echo "$case: failed as expected ($changed lines changed): $(grep -a -m1 "$expected" "$dir/run.log")"
  else
    echo "$case: the run ended without the expected error line"
    tail -5 "$dir/run.log"
    status=1
  fi
done
exit $status
