#!/usr/bin/env python3
# usage: tests/history/failing_lines.py OUT [OUT ...]
# OUT is the folder of a faults run of a history configuration. A fault fails here when it was not caught, or when
# its run printed no line of the kind that its run record gave.
import json
import re
import sys
from pathlib import Path

# recorded kind of failing line, by configuration and fault
LATE_RELEASE = r"released \d+ cycles after its slot came due|came due in cycle \d+ and the interface gives d \+ 2"
CLAMP = r"evt_clamp for descriptor \d+, which cannot be clamped|\d+ clamps \(\d+ certain\), expected \d+"
SCRUB_FRAME_SLICE = r"no ins_credit in cycle \d+, but the front end must issue a descriptor"
SCRUB_FRAME_UNIT = r"frame 507 of period \d+ visits banks \d+ \(scrub_banks \d+\), expected 0000"
KINDS = {
    "pcr_slice_c32_history": {
        "rated_release_1_0": ("late migration", r"migrated in cycle \d+, due by cycle|evt_migrate is 0, model 1"),
        "starve_release_1_1": ("late release", LATE_RELEASE),
        "sustained_release_1_2": ("backlog behind the scrub", r"sent and not credited, at most 3|waited \d+ cycles, the first one"),
        "horizon_16_slots": ("clamp inside the horizon", CLAMP),
        "horizon_last_16_slots": ("clamp inside the horizon", CLAMP),
        "horizon_clamp_16_slots": ("clamp inside the horizon", CLAMP),
        "horizon_cascade_16_slots": ("clamp inside the horizon", CLAMP),
        "throughput_release_2_0": ("scrub frame taken", SCRUB_FRAME_SLICE),
        "coarse_release_2_0": ("scrub frame taken", SCRUB_FRAME_SLICE),
        "scrub_release_2_0": ("scrub frame taken", SCRUB_FRAME_SLICE),
        "bypass_release_2_0": ("scrub frame taken", SCRUB_FRAME_SLICE),
        "rated_release_2_0": ("scrub frame taken", SCRUB_FRAME_SLICE),
        "unit_scrub_release_2_0": ("scrub frame taken", SCRUB_FRAME_UNIT),
        "unit_sustained_release_2_0": ("scrub frame taken", SCRUB_FRAME_UNIT),
        "unit_hold_round_release_2_0": ("scrub frame taken", SCRUB_FRAME_UNIT),
        "search_d11": ("late release", LATE_RELEASE),
        "check_d11_coarse": ("late release", r"release check: .* cycles after the release before|no release, the model releases"),
        "check_d11_random": ("late release", r"release check: .* cycles after the release before"),
        "check_early": ("early release", r"release check: .* before its slot"),
        "check_skip": ("release out of order", r"release check: .* ahead of the descriptor sent"),
        "check_skip_start": ("descriptors stranded", r"release check: .* never released|descriptors unreleased"),
        "check_credit": ("release without credit", r"release check: .* with no release credit held"),
        "check_hold": ("release out of order", r"release check: .* ahead of the descriptor sent|release check: .* released in cycle \d+, after flow"),
        "check_hold_coarse": ("release out of order", r"release check: .* ahead of the descriptor sent|release check: .* released in cycle \d+, after flow"),
        "check_late": ("late release", r"release check: .* came due in cycle \d+ and the interface gives d \+ 2"),
    },
    "pcr_top_c32_history": {
        "rated_release_1_0": ("late migration", r"SLICE1_MIGRATE \d+ in cycle \d+, at least \d+ due"),
        "rate_write_release_2_0": ("scrub frame taken", r"RATE_FLOW write taken in cycle \d+ .*axi_bvalid rose in cycle \d+, expected"),
    },
}
FAILING = re.compile(r"^(ERROR|BENCH FAIL|\[\d+\] %Error)")


def fault_log(out, item):
    caught = re.match(r"caught by bench:(\S+):", item["text"])
    if caught:
        run = caught.group(1)
        return "bench:" + run, out / "faults" / item["name"] / "run" / "bench" / (run.replace("/", ".") + ".log")
    log = out / "faults" / item["name"] / "command.log"
    command = Path(str(log) + ".cmd")
    quoted = re.search(r"-c '(.*)'", command.read_text()) if command.is_file() else None
    return (quoted.group(1) if quoted else "command"), log


def main():
    passed = 0
    misses = 0
    for folder in sys.argv[1:]:
        out = Path(folder)
        report = json.loads((out / "report.json").read_text())
        kinds = KINDS[report["name"]]

        # the same runs on the clean copy
        clean = out / "faults" / "clean-bench" / "run.log"
        verdict = next((line for line in clean.read_text().splitlines() if " bench " in line), "") if clean.is_file() else ""
        print(f"clean  {report['name']} bench: {verdict.strip() or 'no verdict in ' + str(clean)}")
        misses += not verdict.startswith("PASS")
        for log in sorted((out / "faults").glob("clean-*.log")):
            command = re.search(r"-c '(.*)'", Path(str(log) + ".cmd").read_text())
            lines = log.read_text(errors="replace").splitlines()
            print(f"clean  {report['name']} {command.group(1) if command else log.name}: {lines[-1] if lines else 'no output'}")

        for item in report["checks"]["faults"]["items"]:
            kind, pattern = kinds.get(item["name"], ("no recorded kind", None))
            run, log = fault_log(out, item)
            lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
            first = next((line for line in lines if FAILING.match(line)), "no failing line")
            found = next((line for line in lines if pattern and re.search(pattern, line)), None)
            verdict = "pass" if item["status"] == "pass" and found else "FAIL"
            passed += verdict == "pass"
            misses += verdict == "FAIL"
            print(f"{verdict}  {report['name']} {item['name']} ({kind})")
            print(f"      run:   {run}")
            print(f"      first: {first.strip()}")
            print(f"      kind:  {found.strip() if found else 'no line of the recorded kind in ' + str(log)}")
    print(f"{passed} passed, {misses} failed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
