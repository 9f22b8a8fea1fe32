#!/usr/bin/env bash
# the listed misses judge: a listed step failing on its listed line alone is a miss; an unlisted FAIL line, a listed
# step that passes, a failure with no FAIL line and an unlisted step are failures
set -u
cd "$(dirname "$0")/.."
python=${PYTHON:-python3}
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
cat > "$out/list.txt" <<'EOF'
# step | start of the failing line | reason
demo | FAIL  start utilization: | a listed reason
EOF
printf 'pass  outline: ok\nFAIL  start utilization: 0.550, from 0.53 to 0.55\n' > "$out/listed.log"
printf 'FAIL  start utilization: 0.550\nFAIL  pins: 3 out of place\n' > "$out/unlisted.log"
printf 'pass  start utilization: 0.540\n' > "$out/passing.log"
printf 'Traceback (most recent call last):\n' > "$out/crash.log"
failed=0

judge() {
  $python scripts/listed_misses.py "$1" "$out/$2.log" --status "$3" --list "$out/list.txt" > "$out/$2.out" 2>&1
}
if judge demo listed 1 && grep -q '^miss  demo: start utilization' "$out/listed.out"; then echo "pass  listed line: $(cat "$out/listed.out")"
else echo "FAIL  listed line not taken as a miss"; cat "$out/listed.out"; failed=1; fi
for case in "demo unlisted 1" "demo passing 0" "demo crash 1" "other listed 1"; do
  set -- $case
  if judge "$1" "$2" "$3"; then echo "FAIL  $2 case of step $1 was taken as a miss"; failed=1
  else echo "pass  $2 case of step $1 fails: $(head -1 "$out/$2.out")"; fi
done

# the project's own list reads without error
$python - tests/listed_misses.txt <<'EOF' || { echo "FAIL  tests/listed_misses.txt does not read"; failed=1; }
import sys
sys.path.insert(0, "scripts")
import listed_misses
print(f"pass  tests/listed_misses.txt: {len(listed_misses.read_list(sys.argv[1]))} listed misses")
EOF
exit $failed
