#!/usr/bin/env bash
# cone patch of the ECO: the changed inputs from an equivalence check of the two netlists, then the patch
# drawn again with the check's counterexamples until the patched start netlist equals the patched one
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
work="$(realpath -m "$ECO_WORK")"
rm -rf "$work" && mkdir -p "$work"

# $1 folder, $2 golden, $3 candidate: 0 equal, 1 differ, other no answer
check() {
    mkdir -p "$1/in"
    cp "$2" "$1/in/golden.v"
    cp "$3" "$1/in/candidate.v"
    sed -e "s|@LIBS@|$ECO_LIBS|" -e "s|@THREADS@|${ECO_THREADS:-4}|" "$here/eqcheck_netlists.yaml.in" > "$1/job.yaml"
    (cd "$1" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > check.log 2>&1)
    local status=$?
    grep -h Verdict "$1/check.log" || tail -3 "$1/check.log"
    return $status
}

# points of a report as instance and pin, a line each
points() {
    python3 - "$1" <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report['comparison']['differences']:
    name, kind = difference['golden'].rsplit(':', 1)
    pins = {'data': 'D', 'input': 'ENA'}
    if kind not in pins:
        sys.exit(f'error: cannot place the point {difference["golden"]}')
    print(name, pins[kind])
PYTHON
}

check "$work/changes" "$ECO_START" "$ECO_PATCHED"
case $? in
    0) echo "error: the patched netlist equals the start netlist"; exit 1 ;;
    1) ;;
    *) echo "error: no answer on the changed points"; exit 1 ;;
esac
points "$work/changes/report.json" > "$work/changed.txt" || exit 1
echo "cone patch: $(wc -l < "$work/changed.txt") changed inputs"

: > "$work/strict.txt"
counterexamples=()
for round in 1 2 3 4 5 6 7 8; do
    python3 "$ECO_CONE" --match simulation --words 512 --proved-only --force "$work/changed.txt" \
        --counterexamples "${counterexamples[@]}" --strict "$work/strict.txt" \
        --start "$ECO_START" --patched "$ECO_PATCHED" --database "$ECO_INSTANCES" \
        --lef $ECO_LEF --liberty $ECO_LIBERTY \
        --out "$work/patch_$round.txt" --summary "$work/cone_$round.tsv" --candidate "$work/candidate_$round.v" \
        > "$work/cone_$round.log" 2>&1 || { tail -3 "$work/cone_$round.log"; exit 1; }
    echo "cone patch, round $round: $(sed -n 's/^cells in the cones\t//p' "$work/cone_$round.tsv") cells"
    check "$work/check_$round" "$ECO_PATCHED" "$work/candidate_$round.v"
    case $? in
        0)
            cp "$work/patch_$round.txt" "$ECO_PATCH"
            cp "$work/cone_$round.tsv" "$ECO_SUMMARY"
            exit 0 ;;
        1) ;;
        *) echo "error: no answer on round $round"; exit 1 ;;
    esac
    # points that still differ get cones of their own, built whole
    points "$work/check_$round/report.json" > "$work/failing_$round.txt" || exit 1
    sort -u "$work/failing_$round.txt" "$work/changed.txt" > "$work/changed.new" && mv "$work/changed.new" "$work/changed.txt"
    sort -u "$work/failing_$round.txt" "$work/strict.txt" > "$work/strict.new" && mv "$work/strict.new" "$work/strict.txt"
    counterexamples+=("$work/check_$round/report.json")
done
echo "error: the cone patch did not converge in 8 rounds"
exit 1
