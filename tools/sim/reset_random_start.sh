#!/usr/bin/env bash
# Runs the reset tests from random start states and the four-state check in the simulator.
# Usage: tools/sim/reset_random_start.sh [--work DIR] [--timeout SECONDS]
#        tools/sim/reset_random_start.sh --case tests/cases/random_start_NAME.sed [--work DIR]
#        tools/sim/reset_random_start.sh --cases [--work DIR]   (each bad input must fire its assertion)
set -uo pipefail
self=$(realpath "$0")
cd "$(dirname "$self")/../.."

work=build/random_start
limit=600
case_file=
all_cases=0
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --case) case_file=$2; shift 2 ;;
    --cases) all_cases=1; shift ;;
    *) echo "error: unknown option $1"; echo "RESET SIM FAIL"; exit 1 ;;
  esac
done

# bad inputs, each required to fire the assertion its file expects
if [ $all_cases -eq 1 ]; then
  failed=0
  count=0
  rm -rf "$work" && mkdir -p "$work" || { echo "RESET SIM CASES FAIL"; exit 1; }
  for case_file in tests/cases/random_start_*.sed; do
    [ -f "$case_file" ] || continue
    count=$((count + 1))
    name=$(basename "$case_file" .sed)
    log=$work/$name.log
    "$self" --case "$case_file" --work "$work/$name" --timeout "$limit" > "$log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q '^case: ' "$log" && grep -q '^fired: ' "$log"; then
      echo "caught $name: $(grep '^fired: ' "$log" | head -n 1)"
    else
      echo "MISSED $name: exit $status, see $log"
      failed=1
    fi
  done
  if [ $count -eq 0 ] || [ $failed -ne 0 ]; then
    [ $count -eq 0 ] && echo "error: no tests/cases/random_start_*.sed"
    echo "RESET SIM CASES FAIL"
    exit 1
  fi
  echo "RESET SIM CASES PASS"
  exit 0
fi

simulator=${SIM_EXE:-poppy}

fail() {
  echo "error: $*"
  echo "RESET SIM FAIL"
  exit 1
}

command -v "$simulator" >/dev/null || fail "$simulator is not installed"
command -v timeout >/dev/null || fail "timeout is not installed"
rtl_files=$(sed -e 's#//.*##' -e '/^\s*$/d' rtl/files.f 2>/dev/null)
[ -n "$rtl_files" ] || fail "rtl/files.f is missing or empty"
bench_files=
for name in lpm_tb_items lpm_ref_model lpm_lpm_ref lpm_scoreboard lpm_slice_tb; do
  bench_files="$bench_files tb/$name.sv"
done
for file in $rtl_files $bench_files tb/models/*.v; do
  [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work" && mkdir -p "$work" || fail "cannot make $work"

# bad input: one RTL file patched by the case's sed script, in a copy
expect=
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "$case_file is missing"
  target=$(sed -n 's/^# file: //p' "$case_file")
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  [ -n "$target" ] && [ -f "$target" ] || fail "$case_file names no RTL file that exists"
  [ -n "$expect" ] || fail "$case_file names no assertion"
  mkdir -p "$work/case" && patched=$work/case/$(basename "$target")
  sed -f "$case_file" "$target" > "$patched" || fail "sed failed on $case_file"
  cmp -s "$target" "$patched" && fail "$case_file does not change $target"
  echo "case: $(basename "$case_file" .sed), $target patched ($(diff "$target" "$patched" | grep -c '^[<>]') lines)"
  rtl_files=$(for file in $rtl_files; do [ "$file" = "$target" ] && echo "$patched" || echo "$file"; done)
fi

files="$work/files.f"
{
  ls tb/models/*.v
  printf '%s\n' $rtl_files $bench_files
} > "$files"

failed=0

# $1 label, $2 log, $3 exit status
check() {
  label=$1
  log=$2
  status=$3
  last=$(tail -n 1 "$log" | tr -d '\r')
  if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL $label (time-out after $limit s, see $log)"
    failed=1
  elif [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    echo "FAIL $label (exit $status, see $log)"
    grep -E -A1 "ERROR|Error|error" "$log" | head -n 20
    failed=1
  else
    echo "PASS $label"
  fi
}

# $1 test, $2 seed, rest: simulator options
run() {
  test=$1
  seed=$2
  shift 2
  log="$work/$test.$seed.log"
  timeout --kill-after=10 "$limit" "$simulator" sim -f "$files" --top lpm_slice_tb --seed "$seed" \
    --threads 1 --build-threads 1 "$@" +test="$test" +seed="$seed" > "$log" 2>&1
}

# bad input: one random start, and the expected assertion must fire after the first internal reset
if [ -n "$case_file" ]; then
  run reset_core 1 --two-state=random:1 --two-state-module lpm_slice
  status=$?
  log="$work/reset_core.1.log"
  first=$(grep -A1 -E "^ERROR: .*ProcAssertFail" "$log" | grep -E "Scope: .*\.$expect\$" | head -n 1)
  if [ -n "$first" ]; then
    echo "fired: $(echo "$first" | sed 's/^ *//')"
    echo "RESET SIM FAIL"
    exit 1
  fi
  echo "error: $expect did not fire (exit $status, see $log)"
  echo "RESET SIM PASS"
  exit 0
fi

for test in reset_core reset_ctl reset_both; do
  for seed in 1 2 3; do
    run "$test" "$seed" --two-state=random:"$seed" --two-state-module lpm_slice
    check "$test random start $seed" "$work/$test.$seed.log" $?
  done
done

run xcheck 1
check "xcheck four-state" "$work/xcheck.1.log" $?

if [ "$failed" -ne 0 ]; then
  echo "RESET SIM FAIL"
  exit 1
fi
echo "RESET SIM PASS"
