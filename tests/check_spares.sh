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

# an ECO of the good case: a spare gate takes a net, then the same with that gate moved or a spare removed
write("eco_used", untied)
write("eco_moved", untied.replace("spare_r0_c2_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 32022 8370 )",
                                  "spare_r0_c2_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 32238 8370 )", 1))
write("eco_removed", re.sub(r" \( spare_r1_c1_nor1 \w+ \)", "", re.sub(r"(?m)^\s+- spare_r1_c1_nor1 .*\n", "", untied)))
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

# the ECO cases judged against the good case as their start
check_eco() {
    $python scripts/check_spares.py --def "$out/$1.def" --start-def $cases/good.def --eco-report "$out/$1.rpt" \
        --settings $cases/block.cfg --lef $lefs/asap7_tech_1x_201209.lef --lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef
}
if ! output=$(check_eco eco_used 2>&1) || ! grep -q '^r0_c2 spare_r0_c2_nand0 ' "$out/eco_used.rpt"; then
    echo "FAIL  the ECO case with one spare gate used does not pass with it listed:"
    echo "$output"
    status=1
fi
for case in eco_moved eco_removed; do
    output=$(check_eco $case 2>&1)
    rc=$?
    line=$(grep -E -m1 '^FAIL  start cells: .*, but 1 lost' <<< "$output")
    if [ "$rc" != 1 ] || [ -z "$line" ]; then
        echo "FAIL  $case exits $rc without a lost spare cell:"
        echo "$output"
        status=1
    else
        echo "$case fails as it must: $line"
    fi
done

output=$(check "$out/absent.def" 2>&1)
if [ $? -eq 0 ] || grep -q '^pass' <<< "$output"; then
    echo "FAIL  a missing DEF does not stop the check"
    status=1
fi

[ $status -eq 0 ] && echo "spare check: the good case and an ECO of it pass; a missing group, an untied input, a connected output, a flop off scan_en, a moved or removed spare after an ECO and a missing DEF fail"
exit $status
