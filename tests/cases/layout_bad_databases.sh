#!/usr/bin/env bash
# Usage: LAYOUT_RUN="layout program and options" tests/cases/layout_bad_databases.sh GOOD_ODB WORK_DIR
# The layout check must fail, never pass, on a database that is not there, not a file, not a database or cut short.
set -uo pipefail
cd "$(dirname "$0")/../.."

good=$1
work=$2
if [ -z "${LAYOUT_RUN:-}" ] || [ ! -f "$good" ]; then
  echo "LAYOUT INPUT CASES FAIL: LAYOUT_RUN not set or no database at $good"
  exit 1
fi
mkdir -p "$work"
printf 'not a database\n' > "$work/garbage.odb"
head -c $(( $(stat -c %s "$good") / 2 )) "$good" > "$work/truncated.odb"

missed=0
run_case() {
  local name=$1
  shift
  env "$@" LPM_REPORT="$work/$name/check_layout.rpt" timeout 1800 $LAYOUT_RUN scripts/check_layout.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q '^LAYOUT CHECK FAIL' "$work/$name.log" && ! grep -q 'CHECK PASS' "$work/$name.log"; then
    echo "caught $name: $(grep -m1 '^FAIL' "$work/$name.log")"
  else
    echo "MISSED $name: exit $status, see $work/$name.log"
    missed=$((missed + 1))
  fi
}

run_case unset -u LPM_DB
run_case missing LPM_DB="$work/none.odb"
run_case folder LPM_DB="$work"
run_case garbage LPM_DB="$work/garbage.odb"
run_case truncated LPM_DB="$work/truncated.odb"

if [ $missed -ne 0 ]; then
  echo "LAYOUT INPUT CASES FAIL: $missed missed"
  exit 1
fi
echo "LAYOUT INPUT CASES PASS"
