#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out" || exit 3
command -v rumur >/dev/null || { echo "rumur not found"; exit 3; }

# verify NAME SOURCE [CONST=VALUE ...]
# returns 0 when no error is found, 1 on a counterexample, 3 when the run itself failed
verify() {
  name=$1
  src=$here/$2
  shift 2
  cp "$src" "$out/$name.m" || return 3
  for setting in "$@"; do
    const=${setting%%=*}
    value=${setting#*=}
    sed -i "s/^  $const: [0-9]*;/  $const: $value;/" "$out/$name.m"
    grep -q "^  $const: $value;" "$out/$name.m" || { echo "$name: no constant $const"; return 3; }
  done

  rumur --deadlock-detection stuck --threads "$threads" "$out/$name.m" -o "$out/$name.c" \
    >"$out/$name.rumur.log" 2>&1 || { echo "$name: rumur failed, see $out/$name.rumur.log"; return 3; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "$name: compile failed"; return 3; }

  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  rc=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)

  if [ "$rc" -eq 124 ]; then
    echo "$name: TIMEOUT after ${limit} s"
    return 3
  elif [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "$name: PASS, $states states, $seconds s"
    return 0
  elif grep -q 'error(s) found' "$out/$name.log"; then
    reason=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$name.log")
    edges=$(grep -c '^Rule ' "$out/$name.log")
    echo "$name: FAIL, $reason ($edges steps, $states states, $seconds s)"
    return 1
  fi
  echo "$name: no verdict in $out/$name.log (exit $rc)"
  return 3
}

mode=${1:-check}
case $mode in
check)
  status=0
  verify messages lpm_messages.m || status=1
  verify pipeline lpm_pipeline.m || status=1
  exit $status
  ;;

bad)
  # every fault must give a counterexample, so this mode ends in failure by design
  missed=0
  for fault in 1 2 3 4 5; do
    verify messages_fault$fault lpm_messages.m FAULT=$fault
    [ $? -eq 1 ] || missed=$((missed + 1))
  done
  for fault in 1 2 3 4; do
    verify pipeline_fault$fault lpm_pipeline.m FAULT=$fault
    [ $? -eq 1 ] || missed=$((missed + 1))
  done
  verify pipeline_delay0 lpm_pipeline.m RELEASE_DELAY=0
  [ $? -eq 1 ] || missed=$((missed + 1))
  if [ $missed -ne 0 ]; then
    echo "bad: $missed fault(s) not caught"
    exit 2
  fi
  echo "bad: all 10 faults caught (expected failure)"
  exit 1
  ;;

delay)
  status=0
  for period in 4 8; do
    for delay in 0 1 2 3 4 8; do
      verify pipeline_slot${period}_delay$delay lpm_pipeline.m SLOT_PERIOD=$period RELEASE_DELAY=$delay
      rc=$?
      [ $rc -eq 3 ] && status=1
      [ $delay -ge 4 ] && [ $rc -ne 0 ] && status=1
      [ $delay -lt 4 ] && [ $rc -ne 1 ] && status=1
    done
  done
  exit $status
  ;;

*)
  echo "usage: run.sh [check|bad|delay]"
  exit 3
  ;;
esac
