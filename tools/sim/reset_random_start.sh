#!/bin/sh
# Runs the reset tests from random start states and the four-state check in the simulator.
# Usage: tools/sim/reset_random_start.sh (from the repository root)
set -u

work=$(mktemp -d /tmp/lpm_reset_sim.XXXXXX)
trap 'rm -rf "$work"' EXIT

files="$work/files.f"
ls tb/models/*.v > "$files"
cat rtl/files.f >> "$files"
for name in lpm_tb_items lpm_ref_model lpm_lpm_ref lpm_scoreboard lpm_slice_tb; do
  echo "tb/$name.sv" >> "$files"
done

failed=0

check() {
  label=$1
  log=$2
  status=$3
  last=$(tail -n 1 "$log" | tr -d '\r')
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL $label (exit $status, see below)"
    grep -E "ERROR|Error|error" "$log" | head -n 20
    failed=1
  else
    echo "PASS $label"
  fi
}

for test in reset_core reset_ctl reset_both; do
  for seed in 1 2 3; do
    log="$work/$test.$seed.log"
    poppy sim -f "$files" --top lpm_slice_tb --seed "$seed" --threads 1 --build-threads 1 \
      --two-state=random:"$seed" --two-state-module lpm_slice \
      +test="$test" +seed="$seed" > "$log" 2>&1
    check "$test random start $seed" "$log" $?
  done
done

log="$work/xcheck.log"
poppy sim -f "$files" --top lpm_slice_tb --seed 1 --threads 1 --build-threads 1 +test=xcheck > "$log" 2>&1
check "xcheck four-state" "$log" $?

if [ "$failed" -ne 0 ]; then
  echo "RESET SIM FAIL"
  exit 1
fi
echo "RESET SIM PASS"
