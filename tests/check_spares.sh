#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
cases=tests/cases/spares
lefs=$FLOW_HOME/platforms/asap7/lef
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# broken copies of the good case: a group taken out, a spare input moved off its tie, a spare output connected, a
# spare flop's scan enable moved to a data input
$python - "$cases/good.def" "$out" <<'EOF' || { echo "FAIL  the broken cases could not be made"; exit 1; }
import re
import sys

source, out = sys.argv[1], sys.argv[2]
text = open(source).read()


def write(name, changed):
    if changed == text:
        sys.exit(f"the {name} case changes nothing")
    open(f"{out}/{name}.def", "w").write(changed)


removed = re.sub(r"(?m)^\s+- spare_r1_c1_\S+ .*\n", "", text)
write("no_group", re.sub(r" \( spare_r1_c1_\w+ \w+ \)", "", removed))
untied = text.replace(" ( spare_r0_c2_nand0 A )", "", 1)
write("untied", untied.replace(" ( between A )", " ( between A ) ( spare_r0_c2_nand0 A )", 1))
write("output", text.replace(" ( between A )", " ( between A ) ( spare_r0_c2_inv0 Y )", 1))
unenabled = text.replace(" ( spare_r0_c1_flop0 SE )", "", 1)
write("unenabled", unenabled.replace(" ( first D )", " ( first D ) ( spare_r0_c1_flop0 SE )", 1))
EOF

check() {
    $python scripts/check_spares.py --def "$1" --settings $cases/block.cfg \
        --lef $lefs/asap7_tech_1x_201209.lef --lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
}

status=0
if ! check $cases/good.def > "$out/good.log" 2>&1; then
    echo "FAIL  the good case does not pass:"
    cat "$out/good.log"
    status=1
fi

# expect NAME PATTERN: the case must exit 1 with a FAIL line that matches the pattern
expect() {
    local output rc line
    output=$(check "$out/$1.def" 2>&1)
    rc=$?
    line=$(grep -E -m1 "^FAIL  $2" <<< "$output")
    if [ "$rc" != 1 ] || [ -z "$line" ]; then
        echo "FAIL  $1 exits $rc without a FAIL line /$2/:"
        echo "$output"
        status=1
    else
        echo "$1 fails as it must: $line"
    fi
}
expect no_group 'groups: 4 of 5 regions hold a whole group .*, but 1 without one \(r1_c1\)'
expect untied 'tied inputs: .* spare_r0_c2_nand0/A is on first_q'
expect output 'open outputs: .* spare_r0_c2_inv0/Y drives first_q'
expect unenabled 'spare flops: .* spare_r0_c1_flop0/SE is not on scan_en'

output=$(check "$out/absent.def" 2>&1)
if [ $? -eq 0 ] || grep -q '^pass' <<< "$output"; then
    echo "FAIL  a missing DEF does not stop the check"
    status=1
fi

[ $status -eq 0 ] && echo "spare check: the good case passes; a missing group, an untied input, a connected output, a flop off scan_en and a missing DEF fail"
exit $status
