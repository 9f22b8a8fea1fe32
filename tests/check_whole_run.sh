#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
files="layout/final.def parasitics/SS.spef timing/shift/TT/effective.sdc ir/VSS.log"

# made-up run folders: a whole run with every check of a block, as 'signoff help checks' lists them, and one
# folder for each way a run can fall short, with only the fields of report.json that the hand-off reads
$python - "$out" $files <<'EOF' || { echo "FAIL  the cases could not be made"; exit 1; }
import json
import os
import shutil
import sys
sys.path.insert(0, "scripts")
from whole_run import block_checks

out, files = sys.argv[1], sys.argv[2:]
checks, error = block_checks()
if error:
    sys.exit(error)


def write(name, report, skip=None):
    os.makedirs(os.path.join(out, name))
    with open(os.path.join(out, name, "report.json"), "w") as f:
        json.dump(report, f)
    for path in files:
        if path != skip:
            os.makedirs(os.path.dirname(os.path.join(out, name, path)), exist_ok=True)
            with open(os.path.join(out, name, path), "w") as f:
                f.write("made up\n")


whole = {"verdict": "PASS", "not_run": [], "checks": {check: {"status": "pass"} for check in checks},
         "inputs": {"build/pcr_slice/final.def": "0"}}
write("whole", whole)
write("only", dict(whole, verdict="PARTIAL", not_run=checks[1:], checks={checks[0]: {"status": "pass"}}))
write("early", dict(whole, verdict="PARTIAL", not_run=checks[3:], early=True,
                    inputs={"build/pcr_slice/place.def": "0"}))
write("no_drc", dict(whole, checks={check: entry for check, entry in whole["checks"].items() if check != "drc"}))
write("no_sdc", whole, skip="timing/shift/TT/effective.sdc")
write("no_report", whole, skip="report.json")
write("failing", dict(whole, verdict="FAIL", checks=dict(whole["checks"], drc={"status": "fail"})))
write("open", dict(whole, verdict="OPEN", checks=dict(whole["checks"], drc={"status": "fail"})))
os.remove(os.path.join(out, "no_report", "report.json"))
EOF

status=0
run() {
    $python scripts/whole_run.py case "$out/$1" $files > "$out/$1.log" 2>&1
    echo $? > "$out/$1.rc"
}
for name in whole only early no_drc no_sdc no_report failing open; do run $name; done

if [ "$(cat "$out/whole.rc")" != 0 ]; then
    echo "FAIL  the whole run is refused:"
    cat "$out/whole.log"
    status=1
fi
# expect NAME PATTERN: the case must exit 1 with a FAIL line that matches the pattern
expect() {
    local rc line
    rc=$(cat "$out/$1.rc")
    line=$(grep -m1 '^FAIL ' "$out/$1.log")
    if [ "$rc" != 1 ] || ! grep -qE "$2" <<< "$line"; then
        echo "FAIL  $1 exits $rc with '${line:-no FAIL line}', expected exit 1 and /$2/"
        status=1
    else
        echo "$1 fails as it must: $line"
    fi
}
expect only 'holds a partial run \(--only, SIGNOFF PARTIAL\), [0-9]+ checks not run'
expect early 'holds an early run \(--early build/pcr_slice/place\.def, SIGNOFF PARTIAL\)'
expect no_drc 'has no report of drc '
expect no_sdc 'lacks timing/shift/TT/effective\.sdc$'
expect no_report 'no sign-off run in '
expect failing 'ends SIGNOFF FAIL, and only SIGNOFF PASS is handed off \(not passed: drc\)$'
expect open 'ends SIGNOFF OPEN, and only SIGNOFF PASS is handed off \(not passed: drc\)$'
[ $status -eq 0 ] && echo "pass  whole run: the passing whole run passes; --only, --early, a failing or open verdict, a missing check, file or report.json fail"
exit $status
