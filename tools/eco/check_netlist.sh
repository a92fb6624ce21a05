#!/usr/bin/env bash
# a netlist with scan, its scan outputs taken off and scan_en held at 0, against the synthesized one
set -uo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
work="$(realpath -m "$ECO_WORK")"
rm -rf "$work" && mkdir -p "$work/in"
python3 - "$ECO_PATCHED" "$work/in/golden.v" <<'PYTHON' || exit 1
import re, sys
text = open(sys.argv[1]).read()
text = text.replace(', scan_out);', ');', 1).replace('  output [7:0] scan_out;\n', '', 1)
text = re.sub(r'  [A-Za-z0-9_]+ [^ ]+ \(\n    \.Y\(scan_out\[\d\]\),\n    \.A\([^)]*\)\n  \);\n', '', text)
if 'scan_out' in text:
    sys.exit('error: the scan outputs of the synthesized netlist are not driven by buffers alone')
open(sys.argv[2], 'w').write(text)
PYTHON
cp "$ECO_CANDIDATE" "$work/in/candidate.v"
sed -e "s|@LIBS@|$ECO_LIBS|" -e "s|@THREADS@|${ECO_THREADS:-4}|" "$here/eqcheck_netlists.yaml.in" > "$work/job.yaml"
echo "constants: {scan_en: 0}" >> "$work/job.yaml"
cd "$work" && "${EQUIV_EXE:-eqcheck}" --config job.yaml > check.log 2>&1
status=$?
grep -h Verdict check.log || tail -3 check.log
exit $status
