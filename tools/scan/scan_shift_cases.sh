#!/usr/bin/env bash
# Usage: tools/scan/scan_shift_cases.sh [--db ODB] (the bad inputs in tests/cases/scan_*.tcl must each fail)
set -uo pipefail
cd "$(dirname "$0")/../.."

failed=0
for case_script in tests/cases/scan_*.tcl; do
  name=$(basename "$case_script" .tcl)
  work=build/scan_shift_cases/$name
  mkdir -p "$(dirname "$work")"
  tools/scan/scan_shift.sh "$@" --case "$case_script" --work "$work" > "$work.log" 2>&1
  status=$?
  verdict=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work.log" | tail -n 1)
  if [ $status -eq 1 ] && [[ $verdict == "SCAN SHIFT FAIL"* ]] && grep -q '^case: ' "$work.log"; then
    echo "caught $name: ${verdict#SCAN SHIFT FAIL: }"
  else
    echo "MISSED $name: exit $status, ${verdict:-no verdict}, see $work.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "SCAN SHIFT CASES FAIL"
  exit 1
fi
echo "SCAN SHIFT CASES PASS"
