#!/usr/bin/env bash
# eco_points.py on made-up reports: a full list passes, a run that stopped early, left points undecided or cut
# its list short fails
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

$python - "$out" <<'EOF_CASES' || { echo "FAIL  the cases could not be made"; exit 1; }
import json
import sys

out = sys.argv[1]


def points(differ, undecided, objects, count=None):
    return {"verdict": "INCONCLUSIVE", "why": "points-left",
            "reasons": [{"code": "points-left",
                         "detail": f"under the pairs that names give, {differ} compare points seem to differ and "
                                   f"{undecided} are not decided",
                         "objects_count": len(objects) if count is None else count, "objects": objects}]}


cases = {
    "full": points(2, 0, ["differs d_a_D", "differs d_b_D"]),
    "equal": {"verdict": "EQUIVALENT", "reasons": []},
    "undecided": points(1, 1, ["differs d_a_D", "open d_b_D"]),
    "short": points(3, 0, ["differs d_a_D", "differs d_b_D"], count=3),
    "stopped": {"verdict": "NOT-EQUIVALENT", "why": "a difference", "reasons": []},
    "refused": {"verdict": "UNCHECKABLE-SETUP", "why": "library-unusable", "reasons": []},
}
for name, report in cases.items():
    with open(f"{out}/{name}.json", "w") as f:
        json.dump(report, f)
EOF_CASES

failed=0
check() {
    local name=$1 want=$2 lines=$3
    $python tools/eco_points.py "$out/$name.json" > "$out/$name.txt" 2> "$out/$name.err"
    local code=$?
    local got=pass
    [ $code -eq 0 ] || got=fail
    if [ "$got" = "$want" ] && [ "$(wc -l < "$out/$name.txt")" -eq "$lines" ]; then
        echo "pass  $name: $got as expected"
    else
        echo "FAIL  $name: $got with $(wc -l < "$out/$name.txt") points, $want with $lines expected"
        failed=1
    fi
}
check full pass 2
check equal pass 0
check undecided fail 0
check short fail 0
check stopped fail 0
check refused fail 0
exit $failed
